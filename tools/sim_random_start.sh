#!/bin/bash
# Simulation with the block's own state drawn at random: SEED, then simulator arguments
exec poppy sim --two-state=random:"$1" --two-state-module roa "${@:2}"
