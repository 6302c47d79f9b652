#!/bin/bash
# Scan shift simulation of a netlist: NETLIST REFERENCE BUILD_DIR [SEED]
set -uo pipefail
cd "$(dirname "$0")/../.."

netlist=$1
reference=$2
build=$3
seed=${4:-1}
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

for file in "$netlist" "$reference" "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" "$sram"; do
  if [ ! -f "$file" ]; then
    echo "scan: missing $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
rm -rf "$build"
mkdir -p "$build"
start=$SECONDS

# Trace the chains, and keep going on a fault so that the simulation shows it too
echo "scan: tracing $netlist against $reference"
python3 tests/scan/trace_chains.py --netlist "$netlist" --reference "$reference" \
  --report "$build/chains.txt" --plusargs "$build/chains.plusargs"
trace_status=$?
if [ ! -s "$build/chains.plusargs" ]; then
  echo "scan: the trace gave no chains"
  echo "0 passed, 1 failed"
  exit 1
fi
chains=$(sed -n 's/^+chains=//p' "$build/chains.plusargs")

# Build the netlist with the kit's cell models and a quiet copy of the SRAM model
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$sram" > "$build/sky130_sram_2kbyte_1rw1r_32x512_8.v"
echo "scan: building (trace took $((SECONDS - start)) s)"
# Optimization is off because the C++ compile of a 38,000-cell netlist then takes 20 s in place of 6 minutes
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps \
  --x-initial unique --x-assign unique --top-module scan_tb -GCHAINS="$chains" -j 4 --build-jobs 4 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Mdir "$build/obj" \
  "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" "$build/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  "$netlist" tests/scan/scan_tb.sv > "$build/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$build/obj/Vscan_tb" ]; then
  grep -m 5 '%Error' "$build/build.log"
  echo "scan: build failed, see $build/build.log"
  echo "0 passed, $chains failed"
  exit 1
fi

# Shift from a random start state
echo "scan: shifting (build done at $((SECONDS - start)) s)"
"$build/obj/Vscan_tb" $(cat "$build/chains.plusargs") "+seed=$seed" +verilator+rand+reset+2 "+verilator+seed+$seed" \
  > "$build/run.log" 2>&1
sim_status=$?
grep '^scan: ' "$build/run.log"

# A chain passes when both its trace and its shift pass
passed=0
failed=0
for ((chain = 0; chain < chains; chain++)); do
  if grep -q "^chain $chain: .*, ok$" "$build/chains.txt" && grep -q "^scan: chain $chain: .*: pass$" "$build/run.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
if ! grep -q 'on chains, 0 on none$' "$build/chains.txt"; then
  echo "scan: scan flops left off the chains"
  failed=$((failed + 1))
fi
if [ $sim_status -ne 0 ] && [ $failed -eq 0 ]; then
  echo "scan: the simulation exited $sim_status"
  failed=$((failed + 1))
fi
echo "scan: $netlist took $((SECONDS - start)) s (trace exit $trace_status, simulation exit $sim_status)"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $trace_status -eq 0 ] && [ $sim_status -eq 0 ]
