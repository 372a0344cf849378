#!/bin/bash
# ============================================================================
# rtl_release_proof.sh  eqcheck proof of one module against a release
# ============================================================================

set -uo pipefail

release=$1
module=$2
root=$3
work=$4
job=tools/rtl_release_proof.yaml

# A proof that cannot be set up exits 9, apart from eqcheck's own codes.
fail() {
    echo "release proof of $module: $*" >&2
    exit 9
}

for tool in git gatesyn eqcheck timeout; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
budget=$(sed -n "s/^budget_wall_s: *\([0-9]\+\)$/\1/p" $job)
libs=$(sed -n "s/^liberty_files: \[\(.*\)\]/\1/p" $job | tr -d "',")
if [ -z "$budget" ] || [ -z "$libs" ]; then
    fail "no budget or libraries in $job"
fi
if grep -qE "^(verilog_design[12]_top|clock|reset|control_rule):" $job; then
    fail "$job names a top, clock, reset or control rule, which the script writes"
fi
lib_options=()
for lib in $libs; do
    lib_options+=(--lib "$lib")
done

rm -rf "$work" && mkdir -p "$work/in" "$work/release" || fail "cannot make $work"

# Release files
git show "$release:design.json" > "$work/release/design.json" || fail "no design.json in commit $release"
release_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    "$work/release/design.json") || fail "cannot read design.json of commit $release"
release_sources=()
for file in $release_files; do
    mkdir -p "$work/release/$(dirname "$file")"
    git show "$release:$file" > "$work/release/$file" || fail "no $file in commit $release"
    release_sources+=("$work/release/$file")
done

# Current files
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "cannot read design.json"
sources=()
for file in $files; do
    [ -s "$root/$file" ] || fail "$root/$file is missing or empty"
    sources+=("$root/$file")
done

# Reference of the release, netlist of the current module
gatesyn ref --top "$module" "${lib_options[@]}" --threads "${THREADS:-4}" --findings "$work/ref.findings" \
    -o "$work/in/ref.v" "${release_sources[@]}" > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; fail "no reference"; }
gatesyn --top "$module" "${lib_options[@]}" --same-polarity --threads "${THREADS:-4}" --stages "$work/in/stages" \
    -o "$work/in/net.v" "${sources[@]}" > "$work/synth.log" 2>&1 \
    || { tail -20 "$work/synth.log"; fail "no netlist"; }
grep -h "FLOW-040" "$work/synth.log"

# Clocks and resets from the release's ports
inputs=$(sed -n 's/^ *input \(\[[^]]*\] \)\?\([A-Za-z_][A-Za-z0-9_]*\);$/\2/p' "$work/in/ref.v")
[ -n "$inputs" ] || fail "no inputs found in the reference"
clocks=()
resets=()
for port in $inputs; do
    case $port in
        clk|pclk)      clocks+=("'$port'") ;;
        rst)           resets+=("$port: 1") ;;
        rst_n|presetn) resets+=("$port: 0") ;;
    esac
done
[ ${#clocks[@]} -gt 0 ] || fail "no clock input (clk, pclk)"
[ ${#resets[@]} -gt 0 ] || fail "no reset input (rst, rst_n, presetn)"
clock_list=$(printf ", %s" "${clocks[@]}")
reset_list=$(printf ", %s" "${resets[@]}")
clock_list=${clock_list:2}
reset_list=${reset_list:2}
echo "release proof of $module: clock [$clock_list], reset {$reset_list}"

{
    cat $job
    echo "verilog_design1_top: '$module'"
    echo "verilog_design2_top: '$module'"
    echo "clock: [$clock_list]"
    echo "reset: {$reset_list}"
} > "$work/job.yaml"

# eqcheck holds a module with two clocks undecided under its control rule,
# so the rule goes, as in the whole block's job, and glitches on clocks and
# resets are not checked there.
if [ ${#clocks[@]} -gt 1 ]; then
    echo "control_rule: off" >> "$work/job.yaml"
fi

# eqcheck refuses paths through links, so it runs in the real folder. It
# stops itself at its budget; the outer limit catches a run that hangs.
cd "$(realpath "$work")" || fail "no folder $work"
timeout $((budget + 60)) eqcheck --config job.yaml > run.log 2>&1
status=$?
grep -h "Verdict:" run.log | tail -1 | cut -c1-400
grep -h "Found difference for" run.log
if [ $status -eq 0 ] && ! grep -q "Verdict: EQUIVALENT" run.log; then
    fail "eqcheck ended with 0 but no verdict of equivalence"
fi
exit $status
