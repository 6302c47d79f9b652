#!/bin/bash
# Register file counter test, and the same test on a copy that reads the counters torn: [BUILD_DIR]
set -u
cd "$(dirname "$0")/../.."

build=${1:-build/tests/regs}
mkdir -p "$build"
passed=0
failed=0

# Build the testbench on one copy of the register file
build_bench() {
    local name=$1 regs=$2
    verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 --build-jobs 4 --top-module regs_tb \
        -Mdir "$build/$name" -o regs_tb tests/regs/regs_tb.sv "$regs" \
        tb/models/sky130_fd_sc_hd__sdlclkp_1.v rtl/roa_clock_gate.sv > "$build/$name.build.log" 2>&1
}

echo "regs: building the counter testbench"
if ! build_bench counters rtl/roa_regs.sv; then
    echo "regs: the testbench does not build, see $build/counters.build.log"
    failed=$((failed + 1))
else
    echo "regs: running"
    "$build/counters/regs_tb" 2>&1 | tee "$build/counters.log" | grep -v '^- '
    status=${PIPESTATUS[0]}
    if [ "$status" -eq 0 ] && [ "$(grep -v '^- ' "$build/counters.log" | tail -n 1)" = "REGS PASS" ]; then
        passed=$((passed + 1))
    else
        echo "regs: the counter test failed (exit $status), see $build/counters.log"
        failed=$((failed + 1))
    fi
fi

# The copy leaves out the pending carry from the read, so the RTL assertion must stop it
echo "regs: building a copy that reads the upper half without the pending carry"
mkdir -p "$build/torn.src"
sed 's/assign count_value\[n\] = {count_upper\[n\], /assign count_value[n] = {count_high_q[n], /' rtl/roa_regs.sv \
    > "$build/torn.src/roa_regs.sv"
if cmp -s rtl/roa_regs.sv "$build/torn.src/roa_regs.sv"; then
    echo "regs: the read of the counters was not found to break"
    failed=$((failed + 1))
elif ! build_bench torn "$build/torn.src/roa_regs.sv"; then
    echo "regs: the torn copy does not build, see $build/torn.build.log"
    failed=$((failed + 1))
else
    echo "regs: running the torn copy, which must stop on the assertion"
    "$build/torn/regs_tb" > "$build/torn.log" 2>&1
    status=$?
    grep -m 1 'Assertion failed' "$build/torn.log"
    if [ "$status" -ne 0 ] && grep -q 'roa_regs.sv:[0-9]*: Assertion failed in regs_tb.dut' "$build/torn.log"; then
        passed=$((passed + 1))
    else
        echo "regs: the torn copy was not stopped by the assertion, see $build/torn.log"
        failed=$((failed + 1))
    fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
