#!/bin/bash
# ============================================================================
# scan_capture.sh  Scan capture simulation of a netlist in poppy
# ============================================================================
# Usage: tools/scan_capture.sh NETLIST TRACED_NETLIST CHAIN_REPORT CELL_MODELS WORK_DIR LIBERTY...

set -uo pipefail

netlist=$1
traced=$2
report=$3
cells=$4
work=$5
shift 5
liberty=("$@")

for file in "$netlist" "$traced" "$report" "$cells" "${liberty[@]}"; do
    if [ ! -s "$file" ]; then
        echo "scan capture: $file is missing or empty" >&2
        exit 1
    fi
done
if [ ${#liberty[@]} -eq 0 ]; then
    echo "scan capture: no Liberty files given" >&2
    exit 1
fi
mkdir -p "$work"

# Input ports held through the test, in hex, the others low. The setup
# phase of an APB write lets the request registers of the pclk chain take
# data.
ports=(rst_n=1 presetn=1 m_eq_tready=1 apb_psel=1 apb_pwrite=1 apb_paddr=024 apb_pwdata=a5c396e1)

macros=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))') || exit 1

python3 scripts/capture_set.py "$traced" "$report" "$work/capture_set.txt" "$work/capture_set.rpt" \
    --liberty "${liberty[@]}" --macros $macros --free clk pclk scan_in --value "${ports[@]}" || exit 1

awk '{ count[$1]++ } END { for (chain in count) printf "+chain_length_%d=%d\n", chain, count[chain] }' \
    "$report" | sort -t_ -k3 -n > "$work/chains.f"

# Four states from X, without specify blocks
poppy sim -nospecify --threads "${THREADS:-4}" --timescale 1ns/1ps -f "$work/chains.f" \
    +capture_set="$work/capture_set.txt" "${ports[@]/#/+}" \
    -v "$cells" tb/models/*.sv "$netlist" scripts/scan_capture_tb.sv --top scan_capture_tb \
    > "$work/scan_capture.log" 2>&1
status=$?
grep -v -e "^\s*$" -e "warning:" "$work/scan_capture.log" | tail -45
exit $status
