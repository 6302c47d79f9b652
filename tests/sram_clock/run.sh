#!/bin/bash
# SRAM port clock simulation of the RTL: [BUILD_DIR] [RTL_DIR]
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${1:-build/sram_clock/rtl}
rtl_dir=${2:-}
sram=${PDK_ROOT:-}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
mkdir -p "$build"
start=$SECONDS

# Quiet copy of the kit's SRAM model and the file list, from another folder of RTL if one is given
if [ ! -f "$sram" ]; then
  echo "sram_clock: missing $sram"
  echo "0 passed, 1 failed"
  echo "SRAM CLOCK FAIL"
  exit 1
fi
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$sram" > "$build/sky130_sram_2kbyte_1rw1r_32x512_8.v"
{
  echo "$build/sky130_sram_2kbyte_1rw1r_32x512_8.v"
  echo tb/models/sky130_fd_sc_hd__sdlclkp_1.v
  python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))" \
    | if [ -n "$rtl_dir" ]; then sed "s|^rtl/|$rtl_dir/|"; else cat; fi
  echo tests/sram_clock/sram_row_monitor.sv
  echo tests/sram_clock/sram_clock_tb.sv
} > "$build/files.f"
if [ -n "$rtl_dir" ]; then
  echo "sram_clock: RTL from $rtl_dir"
fi

# Each case starts from power-up; the wrapper's assertions stay on in every run
passed=0
failed=0
for name in powerup abandon reset; do
  log=$build/$name.log
  echo "sram_clock: case $name"
  timeout 900 tools/sim_four_state.sh "$build/files.f" sram_clock_tb 1 "+case=$name" 2>&1 \
    | tee "$log" | grep --line-buffered -E '^sram_clock: |^SRAM CLOCK '
  status=${PIPESTATUS[0]}

  # Count the wrapper's assertion failures apart from the monitor's: the wrapper reports nothing else
  grep -E 'roa_sram_512x32\.sv:[0-9]+' "$log" | grep -iE 'error|assert' > "$build/$name.assertions"
  asserted=$(grep -c . "$build/$name.assertions")
  if [ "$asserted" -gt 0 ]; then
    echo "sram_clock: $name: the wrapper's assertion failed $asserted times, first:"
    head -n 2 "$build/$name.assertions" | sed 's/^/sram_clock:   /'
  fi
  if [ "$status" -eq 0 ] && grep -q '^SRAM CLOCK PASS$' "$log" && [ "$asserted" -eq 0 ]; then
    echo "sram_clock: $name: pass"
    passed=$((passed + 1))
  else
    echo "sram_clock: $name: FAIL (simulator exit $status), see $log"
    grep -i 'error' "$log" | grep -v -F -f "$build/$name.assertions" | head -n 5
    failed=$((failed + 1))
  fi
done

echo "sram_clock: took $((SECONDS - start)) s"
echo "$passed passed, $failed failed"
if [ "$failed" -eq 0 ]; then
  echo "SRAM CLOCK PASS"
else
  echo "SRAM CLOCK FAIL"
  exit 1
fi
