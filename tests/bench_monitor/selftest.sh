#!/bin/bash
# Testbench SRAM port monitor on a wrapper without the trailing write cycle: [BUILD_DIR]
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${1:-build/bench_monitor/selftest}
wrapper=rtl/roa_sram_512x32.sv
edit='s/ || write_trail_q//'
mkdir -p "$build"
start=$SECONDS

# Copy the RTL and remove the trailing write cycle from the write gate's enable
rm -rf "$build/no_write_trailing_cycle"
mkdir -p "$build/no_write_trailing_cycle"
cp -r rtl "$build/no_write_trailing_cycle/rtl"
sed "$edit" "$wrapper" > "$build/no_write_trailing_cycle/$wrapper"
if cmp -s "$wrapper" "$build/no_write_trailing_cycle/$wrapper"; then
  echo "bench_monitor self-test: the edit changes nothing in $wrapper"
  echo "0 passed, 1 failed"
  exit 1
fi

# Build the testbench on each copy with the own SRAM model
# The RTL's assertions are left out, as in sign-off's mutant runs: the wrapper's own assertion would stop
# the edited copy at its first missing edge, before the testbench's monitor is judged.
build_bench() {
  local name=$1 rtl_dir=$2
  local files
  files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" | sed "s|rtl/|$rtl_dir/|g")
  echo "bench_monitor self-test: building the testbench on $rtl_dir"
  verilator --binary --timing --no-assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps \
    --top-module roa_tb -j 4 --build-jobs 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Mdir "$build/$name/obj" \
    tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv tb/models/sky130_fd_sc_hd__sdlclkp_1.v $files \
    tb/roa_model.sv tb/roa_tb.sv > "$build/$name/build.log" 2>&1
}

passed=0
failed=0
mkdir -p "$build/unedited"

# Build both copies side by side, without optimisation, since one generated file takes half an hour at -Os
build_bench unedited rtl &
unedited_build=$!
build_bench no_write_trailing_cycle "$build/no_write_trailing_cycle/rtl" &
edited_build=$!
wait $unedited_build || { echo "bench_monitor self-test: build failed, see $build/unedited/build.log"; failed=$((failed + 1)); }
wait $edited_build \
  || { echo "bench_monitor self-test: build failed, see $build/no_write_trailing_cycle/build.log"; failed=$((failed + 1)); }

# Run one case: copy, plusargs, expected outcome (pass or caught)
run_case() {
  local name=$1 args=$2 expect=$3
  local label log status verdict monitor write_port read_port
  label="$name, ${args//+/}"
  log="$build/$name/$(echo "$args" | sed 's/+//g; s/=/_/g; s/ /,/g').log"
  if [ ! -x "$build/$name/obj/Vroa_tb" ]; then
    echo "bench_monitor self-test: $label: no testbench was built"
    failed=$((failed + 1))
    return
  fi
  timeout 300 "$build/$name/obj/Vroa_tb" $args +period_ns=13.333 > "$log" 2>&1
  status=$?
  verdict=$(grep '^BENCH ' "$log" | tail -n 1)
  monitor=$(grep -c '^port monitor: .*: clk[01] selected at ' "$log")
  write_port=$(grep -c '^port monitor: .*: clk0 selected at ' "$log")
  read_port=$(grep -c '^port monitor: .*: clk1 selected at ' "$log")
  echo "bench_monitor self-test: $label: exit $status, ${verdict:-no verdict}, $monitor missing edges ($write_port on clk0, $read_port on clk1)"
  grep -m 1 '^port monitor: ' "$log" | sed "s/^/bench_monitor self-test:   /"
  if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && [ "$monitor" -eq 0 ]; then
      passed=$((passed + 1))
    else
      echo "bench_monitor self-test: $label: FAIL, the unedited RTL must pass with no missing edge, see $log"
      failed=$((failed + 1))
    fi
  else
    if [ "$status" -ne 0 ] && [ "$write_port" -gt 0 ] && [ "$read_port" -eq 0 ] && [ "$verdict" != "BENCH PASS" ]; then
      passed=$((passed + 1))
    else
      echo "bench_monitor self-test: $label: FAIL, expected a failing run with missing clk0 edges alone and no BENCH PASS, see $log"
      failed=$((failed + 1))
    fi
  fi
}

run_case no_write_trailing_cycle "+test=workload" caught
run_case no_write_trailing_cycle "+test=gaps +seed=2" caught
run_case unedited "+test=workload" pass

echo "bench_monitor self-test: took $((SECONDS - start)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 3 ]
