#!/bin/bash
# Scan shift simulation on broken netlists: NETLIST REFERENCE BUILD_DIR
set -uo pipefail
cd "$(dirname "$0")/../.."

netlist=$1
reference=$2
build=$3
if [ ! -f "$netlist" ]; then
  echo "scan self-test: missing $netlist"
  echo "0 passed, 1 failed"
  exit 1
fi
mkdir -p "$build"

# Every case must change the netlist, fail the run, and fail it in the parts that it names
passed=0
failed=0
for edit in tests/cases/scan/*.sed; do
  name=$(basename "$edit" .sed)
  expect=$(sed -n 's/^# expect: //p' "$edit")
  copy="$build/$name.v"
  sed -f "$edit" "$netlist" > "$copy"
  echo "scan self-test: $name, expecting the $expect to fail"
  verdict=pass
  if cmp -s "$netlist" "$copy"; then
    echo "scan self-test: $name changes nothing in $netlist"
    verdict=fail
  elif tests/scan/run.sh "$copy" "$reference" "$build/$name" > "$build/$name.log" 2>&1; then
    echo "scan self-test: $name passed the check"
    verdict=fail
  else
    for part in $expect; do
      case $part in
        trace) grep -v ', ok$' "$build/$name/chains.txt" | grep -q '^chain ' ;;
        shift) grep -q '^scan: chain .*: FAIL$' "$build/$name/run.log" ;;
        *) false ;;
      esac
      if [ $? -ne 0 ]; then
        echo "scan self-test: $name did not fail in the $part"
        verdict=fail
      fi
    done
  fi
  { grep '^trace: chain ' "$build/$name.log" | grep -v ', ok$'; grep '^scan: chain .*FAIL$' "$build/$name.log"; } \
    | sed "s/^/scan self-test: $name: /"
  if [ $verdict = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
