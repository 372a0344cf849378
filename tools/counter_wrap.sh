#!/bin/bash
# ============================================================================
# counter_wrap.sh  Counter wrap simulation of the register block in poppy
# ============================================================================
# Usage: tools/counter_wrap.sh SOURCE_ROOT WORK_DIR
# SOURCE_ROOT holds rtl/ as the checkout does.

set -uo pipefail

root=$1
work=$2

sources=()
for file in rtl/giewont_pkg.sv rtl/sync_2ff.sv rtl/apb_slave.sv rtl/apb_regs.sv; do
    if [ ! -s "$root/$file" ]; then
        echo "counter wrap: $root/$file is missing or empty" >&2
        exit 1
    fi
    sources+=("$root/$file")
done
mkdir -p "$work"

poppy sim --threads "${THREADS:-4}" --timescale 1ns/1ps \
    "${sources[@]}" scripts/counter_wrap_tb.sv --top counter_wrap_tb \
    > "$work/counter_wrap.log" 2>&1
status=$?
grep -v -e "^\s*$" -e "warning:" "$work/counter_wrap.log" | tail -30
exit $status
