#!/usr/bin/env bash
# Installed tools

# Check every tool that CI and the flow call
# Everything comes with the machine, so nothing is installed here. A missing tool stops the run
# at once rather than failing later with a less clear message.
missing=0
for tool in make python3 signoff gatesyn laypnr eqcheck poppy verilator openroad; do
    if command -v "$tool" > /dev/null; then
        echo "tools: $tool found"
    else
        echo "tools: $tool is not installed"
        missing=1
    fi
done
if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/ihp-sg13g2" ]; then
    echo "tools: PDK_ROOT does not hold ihp-sg13g2"
    missing=1
fi
if [ ! -d "${FLOW_HOME:-/opt/orfs/flow}" ]; then
    echo "tools: the layout flow is not installed"
    missing=1
fi
exit "$missing"
