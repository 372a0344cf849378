#!/bin/bash
# ============================================================================
# scan_shift.sh  Scan shift simulation of a netlist in poppy
# ============================================================================
# Usage: tools/scan_shift.sh NETLIST CHAIN_REPORT CELL_MODELS WORK_DIR

set -uo pipefail

netlist=$1
report=$2
cells=$3
work=$4

for file in "$netlist" "$report" "$cells"; do
    if [ ! -s "$file" ]; then
        echo "scan shift: $file is missing or empty" >&2
        exit 1
    fi
done
mkdir -p "$work"

# Chain lengths from the stitcher's report
awk '{ count[$1]++ } END { for (chain in count) printf "+chain_length_%d=%d\n", chain, count[chain] }' \
    "$report" | sort -t_ -k3 -n > "$work/chains.f"

# Four states from X, without specify blocks
poppy sim -nospecify --threads "${THREADS:-4}" --timescale 1ns/1ps -f "$work/chains.f" \
    -v "$cells" tb/models/*.sv "$netlist" scripts/scan_shift_tb.sv --top scan_shift_tb \
    > "$work/scan_shift.log" 2>&1
status=$?
grep -v -e "^\s*$" -e "warning:" "$work/scan_shift.log" | tail -25
exit $status
