#!/bin/bash
# Deskew FIFO reset edges: [BUILD_DIR]
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${1:-build/tests/fifo_reset}
mkdir -p "$build"

# Block with the own SRAM and clock gate models
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

echo "fifo reset: building"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps \
    --top-module fifo_reset_tb -j 4 --build-jobs 4 -Mdir "$build/obj" \
    tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv tb/models/sky130_fd_sc_hd__sdlclkp_1.v $rtl \
    tb/roa_model.sv tests/fifo_reset/fifo_reset_tb.sv > "$build/build.log" 2>&1; then
  echo "fifo reset: the testbench does not build, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

echo "fifo reset: running"
"$build/obj/Vfifo_reset_tb" 2>&1 | tee "$build/run.log" | grep -v '^- '
if grep -q '^FIFO RESET PASS$' "$build/run.log"; then
  echo "1 passed, 0 failed"
else
  echo "fifo reset: failed, see $build/run.log"
  echo "0 passed, 1 failed"
  exit 1
fi
