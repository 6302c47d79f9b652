#!/bin/bash
# Four-state simulation of the RTL after reset: BUILD_DIR [RTL_DIR] [SEED]
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${1:-build/checks/xprop}
rtl_dir=${2:-}
seed=${3:-1}
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
mkdir -p "$build"
start=$SECONDS

# Quiet copy of the kit's SRAM model and the file list, from another folder of RTL if one is given
if [ ! -f "$sram" ]; then
  echo "xprop: missing $sram"
  echo "0 passed, 1 failed"
  exit 1
fi
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$sram" > "$build/sky130_sram_2kbyte_1rw1r_32x512_8.v"
{
  echo "$build/sky130_sram_2kbyte_1rw1r_32x512_8.v"
  echo tb/models/sky130_fd_sc_hd__sdlclkp_1.v
  python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))" \
    | if [ -n "$rtl_dir" ]; then sed "s|^rtl/|$rtl_dir/|"; else cat; fi
  echo tests/xprop/xprop_tb.sv
} > "$build/files.f"

echo "xprop: simulating $(grep -c . "$build/files.f") files in four states, seed $seed"
timeout 600 tools/sim_four_state.sh "$build/files.f" xprop_tb "$seed" "+seed=$seed" > "$build/run.log" 2>&1
status=$?
grep '^xprop: ' "$build/run.log"
echo "xprop: took $((SECONDS - start)) s, simulator exit $status"
if ! grep -q '^XPROP PASS$' "$build/run.log"; then
  grep -m 5 -i 'error' "$build/run.log"
  grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" || echo "0 passed, 1 failed"
  exit 1
fi
grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log"
[ $status -eq 0 ]
