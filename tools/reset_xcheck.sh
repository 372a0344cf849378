#!/bin/bash
# ============================================================================
# reset_xcheck.sh  Four-state reset simulation of the RTL in poppy
# ============================================================================
# Usage: tools/reset_xcheck.sh SOURCE_ROOT CELL_MODELS WORK_DIR
# SOURCE_ROOT holds the files that design.json lists, as the checkout does.
# DESIGN_FILE gives the core period (design.json by default).

set -uo pipefail

root=$1
cells=$2
work=$3

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1

# The core period of the configuration, the first clock of its design file
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
    "${DESIGN_FILE:-design.json}") || exit 1
sources=()
for file in $files; do
    if [ ! -s "$root/$file" ]; then
        echo "reset X check: $root/$file is missing or empty" >&2
        exit 1
    fi
    sources+=("$root/$file")
done
if [ ! -s "$cells" ]; then
    echo "reset X check: $cells is missing or empty" >&2
    exit 1
fi
mkdir -p "$work"

# The clock gate wrapper holds a kit cell, so its model comes along.
poppy sim -nospecify --threads "${THREADS:-4}" --timescale 1ns/1ps \
    -v "$cells" tb/models/*.sv "${sources[@]}" scripts/xcheck_tb.sv --top xcheck_tb -G CLK_PERIOD="$period" \
    > "$work/xcheck.log" 2>&1
status=$?
grep -v -e "^\s*$" -e "warning:" "$work/xcheck.log" | tail -12
exit $status
