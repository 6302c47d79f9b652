#!/bin/bash
# Line latency simulation
set -euo pipefail
cd "$(dirname "$0")/../.."

build=build/bench/latency
mkdir -p "$build"

# Quiet copy of the kit's SRAM model
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
  "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  > "$build/sky130_sram_2kbyte_1rw1r_32x512_8.v"
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

echo "latency: building"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps \
  --top-module roa_latency_tb -j 4 --build-jobs 4 -Mdir "$build/obj" \
  "$build/sky130_sram_2kbyte_1rw1r_32x512_8.v" tb/models/sky130_fd_sc_hd__sdlclkp_1.v $rtl \
  tb/roa_model.sv tests/latency/roa_latency_tb.sv > "$build/build.log" 2>&1

echo "latency: running"
"$build/obj/Vroa_latency_tb" | tee "$build/run.log" | grep -v '^- '
grep -q '^LATENCY PASS$' "$build/run.log"
