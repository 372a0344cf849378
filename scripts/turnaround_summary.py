#!/usr/bin/env python3
# ============================================================================
# turnaround_summary.py  Figures of the turnaround sweep
# ============================================================================
"""Reads the logs and map shards of one sweep and prints its figures.

Usage: turnaround_summary.py WORK_DIR LANES...
Exits 1 on an error line, a log without its DONE line, a line it cannot
read, or a set with no measured symbol.
"""

import collections
import glob
import re
import sys

TURN = re.compile(r"TURN (\S+) symbol=(\d+) edges=(\d+) pending=([01]) stopped=([01]) "
                  r"update=(\d+) output=(\d+) solve=(-?\d+)$")
DROP = re.compile(r"DROP (\S+) symbol=(\d+) longest=(\d+) total=(\d+)$")
DONE = re.compile(r"DONE maps=(\d+) cycles=(\d+)$")


def set_name(map_name):
    return map_name.split("_")[0]


def main():
    work, lanes = sys.argv[1], sys.argv[2:]
    failed = False

    highest = {}
    for path in sorted(glob.glob(f"{work}/maps_*.txt")):
        for text in open(path):
            fields = text.split()
            highest[fields[0]] = max(int(bin) for bin in fields[6:22])
    if not highest:
        print(f"FAIL  no map shards in {work}")
        return 1

    for lane in lanes:
        logs = sorted(glob.glob(f"{work}/lanes{lane}/run_*.log"))
        if not logs:
            print(f"FAIL  no logs for {lane} lanes")
            failed = True
            continue
        turns = collections.defaultdict(list)
        drops = collections.defaultdict(list)
        for path in logs:
            done = False
            for text in open(path):
                text = text.rstrip("\n")
                if not text.strip():
                    continue
                match = TURN.match(text)
                if match:
                    name, _, edges, pending, stopped, update, output, solve = match.groups()
                    if pending == "0" and stopped == "0":
                        turns[set_name(name)].append((int(edges), int(solve), int(update), name))
                    continue
                match = DROP.match(text)
                if match:
                    name, _, longest, total = match.groups()
                    drops[set_name(name)].append((int(longest), int(total), name))
                    continue
                if DONE.match(text):
                    done = True
                    continue
                print(f"FAIL  {path}: {text}")
                failed = True
            if not done:
                print(f"FAIL  {path} has no DONE line")
                failed = True

        print(f"Lanes {lane}")
        print(f"  {'set':8s} {'symbols':>8s} {'longest':>8s} {'solve':>6s}  turnaround count (longest five)   worst maps")
        for name in ["end", "run", "spread", "tail", "overlap", "group"]:
            measured = turns.get(name, [])
            if not measured:
                print(f"FAIL  set {name} has no turnaround measured at {lane} lanes")
                failed = True
                continue
            counts = collections.Counter(edges for edges, _, _, _ in measured)
            top = sorted(counts)[-5:]
            longest = max(edges for edges, _, _, _ in measured)
            solve = max(solve for _, solve, _, _ in measured)
            worst = sorted({map_name for edges, _, _, map_name in measured if edges == longest})[:3]
            histogram = " ".join(f"{edges}:{counts[edges]}" for edges in top)
            print(f"  {name:8s} {len(measured):8d} {longest:8d} {solve:6d}  {histogram:32s} {' '.join(worst)}")
        with_update = [edges for group in turns.values() for edges, _, update, _ in group if update > 0]
        if with_update:
            print(f"  longest with update accesses near the last tone: {max(with_update)} ({len(with_update)} symbols)")

        all_drops = [item for group in drops.values() for item in group]
        if not all_drops:
            print(f"FAIL  no pilot-read drops recorded at {lane} lanes")
            failed = True
            continue
        longest = max(all_drops)
        early = [item for item in all_drops if highest.get(item[2], 1023) < 992]
        print(f"  pilot-read drops: longest {longest[0]} ({longest[2]}), most in a symbol "
              f"{max(total for _, total, _ in all_drops)}")
        if early:
            print(f"  with the highest pilot below bin 992: longest {max(early)[0]}, most in a symbol "
                  f"{max(total for _, total, _ in early)}")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
