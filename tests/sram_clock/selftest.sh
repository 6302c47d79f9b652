#!/bin/bash
# SRAM port clock simulation of wrapper copies without the trailing cycle or the reset term: [BUILD_DIR]
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${1:-build/sram_clock/selftest}
wrapper=rtl/roa_sram_512x32.sv
mkdir -p "$build"

# Each case: name, the checks that must catch it, and the edit of the wrapper's gate enables
cases=(
  "no_trailing_cycle|monitor assertion|s/ || write_trail_q//; s/ || read_trail_q//"
  "no_write_trailing_cycle|monitor assertion|s/ || write_trail_q//"
  "gates_shut_in_reset|monitor|s/ || !rst_n)/)/"
)

passed=0
failed=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name expect edit <<< "$entry"
  copy=$build/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl "$copy/rtl"
  sed "$edit" "$wrapper" > "$copy/$wrapper"
  echo "sram_clock self-test: $name, expecting the $expect to fail"
  verdict=pass
  if cmp -s "$wrapper" "$copy/$wrapper"; then
    echo "sram_clock self-test: $name changes nothing in $wrapper"
    verdict=fail
  elif tests/sram_clock/run.sh "$copy/run" "$copy/rtl" > "$copy.log" 2>&1; then
    echo "sram_clock self-test: $name passed the simulation"
    verdict=fail
  else
    grep -q '^sram_clock: monitor: .*: FAIL$' "$copy.log"
    by_monitor=$?
    grep -q "the wrapper's assertion failed" "$copy.log"
    by_assertion=$?

    # Say which check caught the copy in each case, and after which milestone the monitor did
    for case_log in "$copy"/run/*.log; do
      case_name=$(basename "$case_log" .log)
      assertions=$(grep -c . "${case_log%.log}.assertions")
      monitor=$(grep -m 1 '^sram_clock: monitor: .* stopped port clocks' "$case_log" | sed 's/^sram_clock: monitor: //; s/: FAIL$//')
      echo "sram_clock self-test: $name: $case_name: monitor ${monitor:-silent}; assertion $assertions failures"
      grep '^sram_clock: .*; monitor since .*: FAIL$' "$case_log" \
        | sed "s/^sram_clock: /sram_clock self-test: $name: $case_name: /; s/: FAIL$//"
    done
    for part in $expect; do
      case $part in
        monitor) caught=$by_monitor ;;
        assertion) caught=$by_assertion ;;
        *) caught=1 ;;
      esac
      if [ "$caught" -ne 0 ]; then
        echo "sram_clock self-test: $name was not caught by the $part"
        verdict=fail
      fi
    done
  fi
  if [ $verdict = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
