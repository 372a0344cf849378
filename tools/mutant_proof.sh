#!/bin/bash
# ============================================================================
# mutant_proof.sh  eqcheck proof of a chan_store mutant against the RTL
# ============================================================================
# Usage: tools/mutant_proof.sh EDIT RELATION WORK_DIR
# Exits with the code of eqcheck, which is 0 only for a proof.

set -uo pipefail

edit=$1
relation=$2
work=$3
job=tools/mutant_proof.yaml

top=$(sed -n "s/^verilog_design1_top: '\(.*\)'/\1/p" $job)
libs=$(sed -n "s/^liberty_files: \[\(.*\)\]/\1/p" $job | tr -d "',")
if [ -z "$top" ] || [ -z "$libs" ]; then
    echo "mutant proof: no top or libraries in $job" >&2
    exit 9
fi
lib_options=()
for lib in $libs; do
    lib_options+=(--lib "$lib")
done

rm -rf "$work" && mkdir -p "$work/in/hints"

# Mutated copy
python3 tools/mutant_edit.py "$edit" "$work/in/$top.sv" || exit 9

# Reference of the RTL, netlist of the mutant
gatesyn ref --top "$top" "${lib_options[@]}" --threads "${THREADS:-4}" --findings "$work/ref.findings" \
    -o "$work/in/ref.v" rtl/giewont_pkg.sv "rtl/$top.sv" > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 9; }
gatesyn --top "$top" "${lib_options[@]}" --same-polarity --threads "${THREADS:-4}" --stages "$work/in/stages" \
    -o "$work/in/net.v" rtl/giewont_pkg.sv "$work/in/$top.sv" > "$work/synth.log" 2>&1 \
    || { tail -20 "$work/synth.log"; exit 9; }
grep -h "FLOW-040" "$work/synth.log"

python3 tools/proof_hints.py "$work/in/net.v" "$relation" "$work/in/hints/hints.lec" || exit 9

# eqcheck refuses paths through links, so it runs in the real folder.
root=$PWD
cd "$(realpath "$work")" || exit 9
eqcheck --config "$root/$job" > run.log 2>&1
status=$?
grep -h "Verdict:" run.log | tail -1 | cut -c1-400
grep -h "Found difference for" run.log
exit $status
