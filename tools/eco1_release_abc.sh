#!/bin/bash
# ============================================================================
# eco1_release_abc.sh  Yosys and ABC proof of ECO 1 against release 1.1
# ============================================================================
# Usage: tools/eco1_release_abc.sh RELEASE WRAPPER TOP ROOT WORK
#
# Stands in for eqcheck, which ended undecided on both blocks of the proof
# wrapper (Implementation tools, section 3). Both designs are read with the same
# wrapper by Yosys (read_slang), joined in a miter whose one output is 1
# when any port of the block differs, and ABC's dprove proves that output 0
# in every reachable state.
#
# Start state: each design is simulated for four cycles of every clock with
# every reset asserted (inputs unknown), and the registers keep the values
# that this leaves; a register that it leaves unknown starts at 0 in both
# designs. The same holds for every unknown in the logic. With two clocks,
# each register samples its clock as a data input (clk2fflogic), so the
# clocks tick in any order and at any ratio.
#
# Exits 0 only when ABC prints that the networks are equivalent, 1 when it
# finds a run in which the block's ports differ, 2 when it ends undecided or
# at the time limit, and 9 when the proof cannot be set up.

set -uo pipefail

release=$1
wrapper=$2
top=$3
root=$4
work=$5
budget=${ABC_BUDGET_S:-900}

fail() {
    echo "ECO proof of $top: $*" >&2
    exit 9
}

for tool in git yosys yosys-abc timeout python3; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -s "$wrapper" ] || fail "$wrapper is missing or empty"

rm -rf "$work" && mkdir -p "$work/release" || fail "cannot make $work"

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

# ECO files, named as in the base design file and read from ROOT
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "cannot read design.json"
sources=()
for file in $files; do
    [ -s "$root/$file" ] || fail "$root/$file is missing or empty"
    sources+=("$root/$file")
done

# One elaborated, flattened copy of the block for each design
elaborate() {
    local name=$1
    shift
    yosys -q -l "$work/$name.log" -p "read_slang $* $wrapper --top $top; hierarchy -top $top; proc; flatten; \
        opt_clean; memory -nomap; memory_map; opt -fast; rename $top $name; write_rtlil $work/$name.il" \
        > /dev/null 2>&1 || { tail -20 "$work/$name.log"; fail "Yosys cannot read the $name design"; }
}
elaborate gold "${release_sources[@]}"
elaborate gate "${sources[@]}"

# Clocks and resets from the block's ports
ports=$(sed -n 's/^ *wire \(width [0-9]* \)\?input [0-9]* \\\([A-Za-z_][A-Za-z0-9_]*\)$/\2/p' "$work/gold.il")
sim_options=""
clocks=0
for port in $ports; do
    case $port in
        clk|pclk) sim_options+=" -clock in_$port"; clocks=$((clocks + 1)) ;;
        rst)      sim_options+=" -reset in_$port" ;;
        presetn)  sim_options+=" -resetn in_$port" ;;
    esac
done
[ $clocks -gt 0 ] || fail "no clock input (clk, pclk)"
case "$sim_options" in
    *-reset*) ;;
    *) fail "no reset input (rst, presetn)" ;;
esac
if [ $clocks -gt 1 ]; then
    registers="clk2fflogic"
else
    registers="dffunmap"
fi
echo "ECO proof of $top: reset by sim$sim_options -rstlen 4 -n 4, registers by $registers"

cat > "$work/miter.ys" <<EOF
read_rtlil $work/gold.il
read_rtlil $work/gate.il
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
opt -fast
sim$sim_options -rstlen 4 -n 4 -zinit -w
$registers
setundef -zero -init
opt -fast -nodffe -nosdff
techmap
opt -fast -nodffe -nosdff
dffunmap
aigmap
opt_clean
write_aiger -zinit -map $work/miter.map $work/miter.aig
EOF
yosys -q -l "$work/miter.log" "$work/miter.ys" > /dev/null 2>&1 \
    || { tail -20 "$work/miter.log"; fail "no miter"; }
outputs=$(grep -c "^output" "$work/miter.map")
[ "$outputs" -eq 1 ] || fail "the miter has $outputs outputs, not one"
inits=$(grep -c "^init" "$work/miter.map")
[ "$inits" -eq 0 ] || fail "$inits registers of the miter start free"

# ABC writes an undecided miter into its working folder, so it runs in WORK.
start=$(date +%s)
(cd "$work" && timeout $budget yosys-abc -c "read_aiger miter.aig; print_stats; dprove -v" > abc.log 2>&1)
status=$?
echo "ECO proof of $top: ABC ended with $status after $(($(date +%s) - start)) s"
grep -h "i/o =" "$work/abc.log" | sed 's/\x1b\[[0-9;]*m//g'
if grep -q "^Networks are equivalent" "$work/abc.log"; then
    grep -h "^Networks are equivalent" "$work/abc.log"
    exit 0
fi
if grep -qi "^Networks are not equivalent" "$work/abc.log"; then
    grep -hi "^Networks are not equivalent\|was asserted in frame" "$work/abc.log"
    exit 1
fi
tail -5 "$work/abc.log"
[ $status -eq 124 ] && echo "ECO proof of $top: no answer within $budget s"
echo "ECO proof of $top: undecided"
exit 2
