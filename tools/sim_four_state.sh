#!/bin/bash
# Four-state simulation on four threads: FILE_LIST TOP SEED, then plusargs
exec poppy sim -f "$1" --top "$2" --seed "$3" --timescale 1ns/1ps --threads 4 "${@:4}"
