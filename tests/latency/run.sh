#!/bin/bash
# Line latency simulation: [DESIGN_JSON] [BUILD_DIR]
set -euo pipefail
cd "$(dirname "$0")/../.."

design=${1:-design.json}
build=${2:-build/bench/latency}
mkdir -p "$build"

# Quiet copy of the kit's SRAM model
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
  "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  > "$build/sky130_sram_2kbyte_1rw1r_32x512_8.v"
rtl=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design")
model=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['model'])" "$design")

echo "latency: building the sources of $design"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps \
  --top-module roa_latency_tb -j 4 --build-jobs 4 -Mdir "$build/obj" \
  "$build/sky130_sram_2kbyte_1rw1r_32x512_8.v" tb/models/sky130_fd_sc_hd__sdlclkp_1.v $rtl \
  "$model" tests/latency/roa_latency_tb.sv > "$build/build.log" 2>&1

echo "latency: running"
"$build/obj/Vroa_latency_tb" | tee "$build/run.log" | grep -v '^- '
grep -q '^LATENCY PASS$' "$build/run.log"
