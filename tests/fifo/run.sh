#!/usr/bin/env bash
# Deskew FIFO unit test
#
# Usage: tests/fifo/run.sh [--build DIR] [--broken]
#
# Builds the FIFO testbench in Verilator at depths 8, 20 and 24 and runs each, then the short testbench of
# the word aligner and the CDS subtractor. With --broken it also builds a copy of the FIFO without the
# offset into the middle of the Gray code, whose pointers then change several bits in one step at a depth
# of 20, and counts that run as passed only when the one-bit assertion stops it.

set -u
cd "$(dirname "$0")/../.."

build=build/tests/fifo
broken=0
while [ $# -gt 0 ]; do
    case $1 in
        --build) build=$2; shift 2 ;;
        --broken) broken=1; shift ;;
        *) echo "run.sh: unknown option $1"; exit 2 ;;
    esac
done
mkdir -p "$build"

threads=4
passed=0
failed=0

# Build one bench into its own folder
build_bench() {
    local name=$1 depth=$2 fifo=$3
    verilator --binary --timing --assert -Wno-fatal --timescale 1ns/1ps -j $threads \
        -GDEPTH="$depth" --top-module fifo_tb -Mdir "$build/$name" -o fifo_tb \
        tests/fifo/fifo_tb.sv "$fifo" rtl/roa_sync.sv rtl/roa_reset_sync.sv rtl/roa_clock_gate.sv \
        tb/models/sky130_fd_sc_hd__sdlclkp_1.v > "$build/$name.build.log" 2>&1
}

for depth in 8 20 24; do
    name=depth$depth
    echo "fifo: building DEPTH=$depth"
    if ! build_bench "$name" "$depth" rtl/roa_deskew_fifo.sv; then
        echo "fifo: DEPTH=$depth does not build, see $build/$name.build.log"
        failed=$((failed + 1))
        continue
    fi
    echo "fifo: running DEPTH=$depth"
    "$build/$name/fifo_tb" +seed="$depth" 2>&1 | tee "$build/$name.log" | grep -v '^- '
    status=${PIPESTATUS[0]}
    if [ "$status" -eq 0 ] && [ "$(grep -v '^- ' "$build/$name.log" | tail -n 1)" = "FIFO PASS DEPTH=$depth" ]; then
        passed=$((passed + 1))
    else
        echo "fifo: DEPTH=$depth failed (exit $status), see $build/$name.log"
        failed=$((failed + 1))
    fi
done

echo "fifo: building the aligner and CDS testbench"
if ! verilator --binary --timing --assert -Wno-fatal --timescale 1ns/1ps -j $threads --top-module units_tb \
        -Mdir "$build/units" -o units_tb tests/fifo/units_tb.sv rtl/roa_word_aligner.sv rtl/roa_cds.sv \
        rtl/roa_clock_gate.sv tb/models/sky130_fd_sc_hd__sdlclkp_1.v > "$build/units.build.log" 2>&1; then
    echo "fifo: the aligner and CDS testbench does not build, see $build/units.build.log"
    failed=$((failed + 1))
else
    echo "fifo: running the aligner and CDS testbench"
    "$build/units/units_tb" 2>&1 | tee "$build/units.log" | grep -v '^- '
    status=${PIPESTATUS[0]}
    if [ "$status" -eq 0 ] && [ "$(grep -v '^- ' "$build/units.log" | tail -n 1)" = "UNITS PASS" ]; then
        passed=$((passed + 1))
    else
        echo "fifo: the aligner and CDS testbench failed (exit $status), see $build/units.log"
        failed=$((failed + 1))
    fi
fi

if [ $broken -eq 1 ]; then
    name=broken
    echo "fifo: building DEPTH=20 without the Gray code offset"
    mkdir -p "$build/$name.src"
    sed 's/index = FIRST_INDEX + /index = /' rtl/roa_deskew_fifo.sv > "$build/$name.src/roa_deskew_fifo.sv"
    if cmp -s rtl/roa_deskew_fifo.sv "$build/$name.src/roa_deskew_fifo.sv"; then
        echo "fifo: the pointer code was not found to break"
        failed=$((failed + 1))
    elif ! build_bench "$name" 20 "$build/$name.src/roa_deskew_fifo.sv"; then
        echo "fifo: the broken copy does not build, see $build/$name.build.log"
        failed=$((failed + 1))
    else
        echo "fifo: running the broken copy, which must stop on the assertion"
        "$build/$name/fifo_tb" +seed=20 > "$build/$name.log" 2>&1
        status=$?
        grep -m 1 'Assertion failed' "$build/$name.log"
        if [ "$status" -ne 0 ] && grep -q 'Assertion failed in fifo_tb.dut' "$build/$name.log"; then
            passed=$((passed + 1))
        else
            echo "fifo: the broken copy was not stopped by the assertion, see $build/$name.log"
            failed=$((failed + 1))
        fi
    fi
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
