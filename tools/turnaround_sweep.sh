#!/bin/bash
# ============================================================================
# turnaround_sweep.sh  Turnaround sweep over pilot maps in poppy
# ============================================================================
# Usage: tools/turnaround_sweep.sh DESIGN_FILE CELL_MODELS WORK_DIR JOBS LANES...
# Builds scripts/turnaround_sweep_tb.sv on the RTL of DESIGN_FILE at each
# number of lanes, runs the map shards of scripts/turnaround_maps.py in JOBS
# processes of one thread each, and prints scripts/turnaround_summary.py.

set -uo pipefail

design=$1
cells=$2
work=$3
jobs=$4
shift 4

rm -rf "$work" && mkdir -p "$work" || exit 1

read -r rtl_files memory_files < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print(",".join(design["files"]), ",".join(f for f in design["bench"]["files"] if "/models/" in f))' "$design") || exit 1

sources=()
for file in ${memory_files//,/ } ${rtl_files//,/ }; do
    if [ ! -s "$file" ]; then
        echo "FAIL  $file of $design is missing or empty"
        exit 1
    fi
    sources+=("$file")
done

python3 scripts/turnaround_maps.py "$work" "$jobs" || exit 1

for lanes in "$@"; do
    mkdir -p "$work/lanes$lanes"
    poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        --top-module turnaround_sweep_tb -GLANES="$lanes" --Mdir "$work/lanes$lanes/obj" -o sweep \
        -j "${THREADS:-4}" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -v "$cells" "${sources[@]}" \
        scripts/turnaround_sweep_tb.sv > "$work/lanes$lanes/build.log" 2>&1 \
        || { tail -20 "$work/lanes$lanes/build.log"; exit 1; }

    seq 0 $((jobs - 1)) | xargs -P "$jobs" -I{} sh -c \
        "'$work/lanes$lanes/obj/sweep' +maps='$work/maps_{}.txt' > '$work/lanes$lanes/sim_{}.log' 2>&1"

    # The simulator's own report after the DONE line is left out
    for log in "$work/lanes$lanes"/sim_*.log; do
        awk 'done && /^- / { next } /^DONE / { done = 1 } { print }' "$log" > "${log/sim_/run_}"
    done
done

python3 scripts/turnaround_summary.py "$work" "$@"
