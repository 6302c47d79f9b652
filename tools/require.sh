#!/usr/bin/env bash
# Installed tools

missing=0
for tool in signoff gatesyn laypnr poppy eqcheck openroad verilator yosys python3 tclsh make; do
    if ! command -v "$tool" > /dev/null; then
        echo "missing tool: $tool"
        missing=1
    fi
done
exit $missing
