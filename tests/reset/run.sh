#!/bin/bash
# Reset cases from random start states: [BUILD_DIR]
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${1:-build/bench/reset}
mkdir -p "$build"

# File list, with the own SRAM model whose port monitor the testbench reads
{
  echo tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv
  echo tb/models/sky130_fd_sc_hd__sdlclkp_1.v
  python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))"
  echo tb/roa_model.sv
  echo tb/roa_tb.sv
} > "$build/files.f"

# Every reset run of the testbench from three random starts
passed=0
failed=0
for start in 1 2 3; do
  for test in resets resetsweep linkreset; do
    log="$build/$test.$start.log"
    echo "reset: $test from random start $start"
    tools/sim_random_start.sh "$start" -f "$build/files.f" --top roa_tb --timescale 1ns/1ps \
      --threads 4 -DFUNCTIONAL "+test=$test" "+seed=$start" > "$log" 2>&1
    status=$?
    verdict=$(grep '^BENCH ' "$log" | tail -n 1)
    if [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      echo "reset: $test from random start $start failed (exit $status), see $log"
      grep -m 3 'ERROR\|FAIL' "$log" || true
    fi
  done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
