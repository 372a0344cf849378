#!/bin/bash
# ============================================================================
# bench_run.sh  One testbench run outside sign-off's list
# ============================================================================
# Usage: tools/bench_run.sh DESIGN_FILE RTL_ROOT PATCH CELL_MODELS WORK_DIR PLUSARGS...
# Builds the testbench of DESIGN_FILE with poppy verilate on a copy of the
# RTL under RTL_ROOT, patched by PATCH unless it is "-", and runs it once
# with PLUSARGS at the design file's first clock period. The exit status is
# the run's.

set -uo pipefail

design=$1
root=$2
patch_file=$3
cells=$4
work=$5
shift 5

rm -rf "$work" && mkdir -p "$work" || exit 1
cp -r "$root/rtl" "$work/rtl" || exit 1
if [ "$patch_file" != "-" ]; then
    patch -s -p1 -d "$work" < "$patch_file" || exit 1
fi

read -r rtl_files bench_files bench_top period < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print(",".join(design["files"]), ",".join(design["bench"]["files"]), design["bench"]["top"],
      design["clocks"][0]["period_ns"])' "$design") || exit 1

sources=()
for file in ${rtl_files//,/ }; do
    case "$file" in
        "$root"/rtl/*) sources+=("$work/${file#"$root"/}") ;;
        *) echo "FAIL  $file of $design lies outside $root/rtl"; exit 1 ;;
    esac
done
for file in ${bench_files//,/ }; do sources+=("$file"); done

poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique --top-module "$bench_top" --Mdir "$work/obj" -o bench \
    -j "${THREADS:-4}" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -v "$cells" "${sources[@]}" > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }

"$work/obj/bench" "$@" +period_ns="$period" > "$work/run.log" 2>&1
status=$?
grep -E "ERROR|BENCH" "$work/run.log" | head -20
grep -q "^BENCH PASS" "$work/run.log" && [ $status -eq 0 ] && exit 0
exit 1
