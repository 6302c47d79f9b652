#!/bin/bash
# Four-state simulation of RTL copies with a reset left out: BUILD_DIR
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${1:-build/checks/xprop_selftest}
mkdir -p "$build"

# Every case must change its file and fail the run on the output that it names
passed=0
failed=0
for edit in tests/cases/xprop/*.sed; do
  name=$(basename "$edit" .sed)
  file=$(sed -n 's/^# file: //p' "$edit")
  expect=$(sed -n 's/^# expect: //p' "$edit")
  rm -rf "$build/$name"
  mkdir -p "$build/$name"
  cp -r rtl "$build/$name/rtl"
  sed -f "$edit" "$file" > "$build/$name/$file"
  echo "xprop self-test: $name, expecting $expect to fail"
  if cmp -s "$file" "$build/$name/$file"; then
    echo "xprop self-test: $name changes nothing in $file"
    failed=$((failed + 1))
  elif tests/xprop/run.sh "$build/$name" "$build/$name/rtl" > "$build/$name.log" 2>&1; then
    echo "xprop self-test: $name passed the check"
    failed=$((failed + 1))
  elif ! grep -q "^xprop: $expect[ :].*: FAIL$" "$build/$name.log"; then
    echo "xprop self-test: $name failed, but not on $expect"
    grep 'FAIL' "$build/$name.log"
    failed=$((failed + 1))
  else
    grep "^xprop: .*: FAIL$" "$build/$name.log" | sed "s/^/xprop self-test: $name: /"
    passed=$((passed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
