#!/bin/bash
# ============================================================================
# bench_case.sh  Testbench run on a patched copy of the RTL
# ============================================================================
# Usage: tools/bench_case.sh PATCH CELL_MODELS WORK_DIR PLUSARGS...
# Builds the testbench of design.json with poppy verilate on rtl/ patched by
# PATCH and runs it once with PLUSARGS. The exit status is the run's.

set -uo pipefail

patch_file=$1
cells=$2
work=$3
shift 3

rm -rf "$work" && mkdir -p "$work" || exit 1
cp -r rtl "$work/rtl" || exit 1
patch -s -p1 -d "$work" < "$patch_file" || exit 1

read -r rtl_files bench_files bench_top period < <(python3 -c '
import json
design = json.load(open("design.json"))
print(",".join(design["files"]), ",".join(design["bench"]["files"]), design["bench"]["top"],
      design["clocks"][0]["period_ns"])') || exit 1

sources=()
for file in ${rtl_files//,/ }; do sources+=("$work/$file"); done
for file in ${bench_files//,/ }; do sources+=("$file"); done

poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique --top-module "$bench_top" --Mdir "$work/obj" -o bench \
    -j "${THREADS:-4}" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -v "$cells" "${sources[@]}" > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }

# The period of the design file's first clock, as sign-off gives it
"$work/obj/bench" "$@" +period_ns="$period" > "$work/run.log" 2>&1
status=$?
grep -q "^BENCH PASS" "$work/run.log" && [ $status -eq 0 ] && exit 0
grep -E "ERROR|BENCH" "$work/run.log" | head -20
exit 1
