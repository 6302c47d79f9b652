#!/bin/bash
# Lagging link losing lock late and early in a line at three deskew depths and four clock sets: [BUILD_DIR] [FIRST_SEED]
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${1:-build/bench/lag_loss}
seed=${2:-1}
mkdir -p "$build"
start=$SECONDS

passed=0
failed=0
for depth in 14 16 24; do
  # Write the file list, with the own SRAM model and the depth set on the design
  files="$build/files_$depth.f"
  {
    echo tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv
    echo tb/models/sky130_fd_sc_hd__sdlclkp_1.v
    python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))"
    echo tb/roa_model.sv
    echo tb/roa_tb.sv
    echo +define+FUNCTIONAL
    echo "+define+ROA_DESKEW_DEPTH=$depth"
  } > "$files"

  # Run the case in four states in each clock set with offsets, since the leading FIFOs keep their one free
  # entry after an abandon only if the discards come in time, with the link clock faster or slower than
  # 2.5 core periods
  for clocks in 1 2 3 4; do
    log="$build/depth_${depth}_clocks_$clocks.log"
    echo "lag-loss: DESKEW_DEPTH $depth, clock set $clocks, seed $seed"
    timeout 600 tools/sim_four_state.sh "$files" roa_tb "$seed" +test=lagloss "+seed=$seed" "+clocks=$clocks" \
      +period_ns=10 > "$log" 2>&1
    status=$?
    grep -E '^\[[0-9.]+ us\] lagloss: |BENCH FAIL' "$log" | grep -v 'Scope:' | sed "s/^/lag-loss: $depth\/$clocks: /"
    # Judge by the verdict and by errors after time 0, since the SRAM wrapper's assertions fail at time 0 on
    # unknown inputs and make the simulator exit 1 on a passing run
    verdict=$(grep '^BENCH ' "$log" | tail -n 1)
    late_errors=$(grep -A1 '^ERROR' "$log" | grep -c 'Time: [1-9]')
    if [ "$verdict" = "BENCH PASS" ] && [ "$late_errors" -eq 0 ] && grep -q "DESKEW_DEPTH $depth\$" "$log" \
      && grep -q "clock set $clocks:" "$log"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      echo "lag-loss: DESKEW_DEPTH $depth, clock set $clocks failed (exit $status, ${verdict:-no verdict}, $late_errors errors after time 0), see $log"
    fi
    seed=$((seed + 1))
  done
done
echo "lag-loss: took $((SECONDS - start)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
