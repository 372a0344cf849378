#!/bin/bash
# ============================================================================
# eco1_release_proof.sh  eqcheck proof of ECO 1 against release 1.1
# ============================================================================
# Usage: tools/eco1_release_proof.sh RELEASE WRAPPER TOP RELATION ROOT WORK
# Exits 0 only on a verdict of equivalence, 9 when the proof cannot be set up.

set -uo pipefail

release=$1
wrapper=$2
top=$3
relation=$4
root=$5
work=$6
job=tools/eco1_release_proof.yaml

fail() {
    echo "ECO proof of $top: $*" >&2
    exit 9
}

for tool in git gatesyn eqcheck timeout python3; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -s "$wrapper" ] || fail "$wrapper is missing or empty"
[ -s "$relation" ] || fail "$relation is missing or empty"
budget=$(sed -n "s/^budget_wall_s: *\([0-9]\+\)$/\1/p" $job)
libs=$(sed -n "s/^liberty_files: \[\(.*\)\]/\1/p" $job | tr -d "',")
if [ -z "$budget" ] || [ -z "$libs" ]; then
    fail "no budget or libraries in $job"
fi
lib_options=()
for lib in $libs; do
    lib_options+=(--lib "$lib")
done

rm -rf "$work" && mkdir -p "$work/in/hints" "$work/release" || fail "cannot make $work"

# Release files and the wrapper
git show "$release:design.json" > "$work/release/design.json" || fail "no design.json in commit $release"
release_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    "$work/release/design.json") || fail "cannot read design.json of commit $release"
release_sources=()
for file in $release_files; do
    mkdir -p "$work/release/$(dirname "$file")"
    git show "$release:$file" > "$work/release/$file" || fail "no $file in commit $release"
    release_sources+=("$work/release/$file")
done
release_sources+=("$wrapper")

# ECO files and the wrapper
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "cannot read design.json"
sources=()
for file in $files; do
    [ -s "$root/$file" ] || fail "$root/$file is missing or empty"
    sources+=("$root/$file")
done
sources+=("$wrapper")

# Reference of the release, netlist of the ECO
gatesyn ref --top "$top" "${lib_options[@]}" --threads "${THREADS:-4}" --findings "$work/ref.findings" \
    -o "$work/in/ref.v" "${release_sources[@]}" > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; fail "no reference"; }
gatesyn --top "$top" "${lib_options[@]}" --same-polarity --threads "${THREADS:-4}" --stages "$work/in/stages" \
    -o "$work/in/net.v" "${sources[@]}" > "$work/synth.log" 2>&1 \
    || { tail -20 "$work/synth.log"; fail "no netlist"; }
grep -h "FLOW-040" "$work/synth.log"

python3 tools/proof_hints.py "$work/in/net.v" "$relation" "$work/in/hints/hints.lec" || fail "no hints"

# Clocks and resets from the wrapper's ports
inputs=$(sed -n 's/^ *input \(\[[^]]*\] \)\?\([A-Za-z_][A-Za-z0-9_]*\);$/\2/p' "$work/in/ref.v")
clocks=()
resets=()
for port in $inputs; do
    case $port in
        clk|pclk) clocks+=("'$port'") ;;
        rst)      resets+=("$port: 1") ;;
        presetn)  resets+=("$port: 0") ;;
    esac
done
[ ${#clocks[@]} -gt 0 ] || fail "no clock input (clk, pclk)"
[ ${#resets[@]} -gt 0 ] || fail "no reset input (rst, presetn)"
clock_list=$(printf ", %s" "${clocks[@]}")
reset_list=$(printf ", %s" "${resets[@]}")
echo "ECO proof of $top: clock [${clock_list:2}], reset {${reset_list:2}}"

{
    cat $job
    echo "threads: ${THREADS:-4}"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "clock: [${clock_list:2}]"
    echo "reset: {${reset_list:2}}"
} > "$work/job.yaml"

# Two clocks are held undecided under the control rule, as in the module
# proofs against release 1.0.
if [ ${#clocks[@]} -gt 1 ]; then
    echo "control_rule: off" >> "$work/job.yaml"
fi

# eqcheck refuses paths through links, so it runs in the real folder. It
# stops itself at its budget; the outer limit catches a run that hangs.
cd "$(realpath "$work")" || fail "no folder $work"
start=$(date +%s)
timeout $((budget + 60)) eqcheck --config job.yaml > run.log 2>&1
status=$?
echo "ECO proof of $top: eqcheck ended with $status after $(($(date +%s) - start)) s"
grep -h "Verdict:" run.log | tail -1 | cut -c1-400
grep -h "Found difference for" run.log
if [ $status -eq 0 ] && ! grep -q "Verdict: EQUIVALENT" run.log; then
    fail "eqcheck ended with 0 but no verdict of equivalence"
fi
exit $status
