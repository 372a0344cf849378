#!/usr/bin/env python3
# ============================================================================
# turnaround_maps.py  Pilot maps and traffic for the turnaround sweep
# ============================================================================
"""Writes the map lines of turnaround_sweep_tb.sv, split into shards.

Usage: turnaround_maps.py OUT_DIR SHARDS
"""

import random
import sys

LAST = 1023


def line(name, nltf, data_symbols, decoder, gap, bins, extra=None):
    fields = [name, nltf, 0, data_symbols, decoder, gap] + list(bins)
    if extra is not None:
        fields += list(extra)
    return " ".join(str(field) for field in fields)


def padded(bins):
    bins = sorted(set(bins))[-16:]
    return bins + [bins[-1]] * (16 - len(bins))


def wrap(bins):
    return [bin % 1024 for bin in bins]


# ----------------------------------------------------------------------------
# Every pilot set in the last 16 bins, tone stream at full rate
# ----------------------------------------------------------------------------

def end_set():
    lines = []
    for mask in range(1, 1 << 16):
        bins = [1008 + i for i in range(16) if mask >> i & 1]
        for lead in (0, 1):
            lines.append(line(f"end_{mask:04x}_{lead}", 0, 1, 0, 0, padded(bins), (0, lead, -1, 0, 0)))
    return lines


# ----------------------------------------------------------------------------
# Runs ending in the last bin, the standard positions, a lone last pilot
# ----------------------------------------------------------------------------

STANDARD = [24, 92, 158, 226, 266, 334, 400, 468, 556, 624, 690, 758, 798, 866, 932, 1000]


def run_set():
    lines = [line("run_standard", 1, 4, 0, 0, STANDARD),
             line("run_lone", 1, 4, 0, 0, [LAST] + STANDARD[1:]),
             line("run_split", 1, 4, 0, 0, [0, 1, 2] + list(range(1011, 1024)))]
    for length in range(1, 17):
        run = list(range(1024 - length, 1024))
        others = 16 - length
        fills = {"dup": [LAST] * others,
                 "low": list(range(others)),
                 "mid": [300 + 7 * i for i in range(others)]}
        for fill, rest in fills.items():
            for lead in (0, 1):
                lines.append(line(f"run_{length}{fill}_{lead}", 1, 4, 0, 0, run + rest, (0, lead, -1, 0, 0)))
    return lines


# ----------------------------------------------------------------------------
# Maps over the whole symbol, three decoder timings
# ----------------------------------------------------------------------------

def spread_maps(rng):
    maps = []
    for start in [0, 1, 2, 3, 4, 5, 6, 7, 8, 20, 100, 101, 102, 103, 250, 256, 300, 485, 490, 495, 497,
                  498, 499, 500, 501, 502, 505, 510, 512, 520, 524, 600, 750, 1000, 1005, 1008, 1009,
                  1010, 1011, 1012, 1013, 1014, 1015, 1016, 1017, 1018, 1020, 1023]:
        maps.append((f"adjacent{start}", wrap(range(start, start + 16))))
    for size in [2, 3, 4, 5, 8]:
        for space in range(1, 9):
            for start in [100, 1015]:
                bins = []
                bin = start
                while len(bins) < 16:
                    bins += [bin + i for i in range(size)]
                    bin += size + space
                maps.append((f"group{size}x{space}at{start}", wrap(bins[:16])))
    for stride in [2, 3, 4]:
        for start in [0, 100, 1000, 1010]:
            maps.append((f"stride{stride}at{start}", wrap(range(start, start + 16 * stride, stride))))
    for start in [100, 1020, 0]:
        maps.append((f"pairs{start}", wrap([start + i // 2 for i in range(16)])))
        maps.append((f"twice{start}", wrap([start + i % 8 for i in range(16)])))
        maps.append((f"fours{start}", wrap([start + i // 4 for i in range(16)])))
        maps.append((f"same{start}", wrap([start] * 16)))
    maps.append(("split1016", list(range(1016, 1024)) + list(range(0, 8))))
    maps.append(("split500", list(range(500, 508)) + list(range(1016, 1024))))
    for i in range(400):
        kind = rng.random()
        if kind < 0.3:
            bins = [rng.randrange(1024) for _ in range(16)]
        elif kind < 0.8:
            bins = []
            bin = rng.randrange(1024)
            while len(bins) < 16:
                size = rng.randint(1, 8)
                bins += [bin + j for j in range(size)]
                bin += size + rng.randint(1, 8)
            bins = bins[:16]
            if rng.random() < 0.3:
                for _ in range(rng.randint(1, 4)):
                    bins[rng.randrange(16)] = rng.choice(bins)
            rng.shuffle(bins)
            bins = wrap(bins)
        else:
            bins = []
            bin = rng.choice([rng.randrange(1024), rng.randrange(1000, 1024)])
            while len(bins) < 16:
                if bins and rng.random() < 0.25:
                    bins.append(bins[-1])
                else:
                    bins.append(bin)
                    bin += rng.choice([1, 1, 1, 2, 3, 4])
            bins = wrap(bins)
        maps.append((f"random{i}", bins))
    return maps


def spread_set(rng):
    lines = []
    for name, bins in spread_maps(rng):
        for nltf in (0, 1, 2):
            for decoder in (0, 1, 2):
                lines.append(line(f"spread_{name}_{nltf}{decoder}", nltf, 4, decoder, 0, bins))
        lines.append(line(f"spread_{name}_gaps", 1, 4, 0, -1, bins))
    return lines


# ----------------------------------------------------------------------------
# Dense maps near the end with gaps in the tone stream
# ----------------------------------------------------------------------------

def tail_map(rng):
    width = rng.choice([32, 24, 20])
    density = rng.choice([0.5, 0.6, 0.7, 0.8, 0.9, 1.0])
    bins = [bin for bin in range(1024 - width, 1024) if rng.random() < density]
    if rng.random() < 0.7 and LAST not in bins:
        bins.append(LAST)
    bins = sorted(set(bins))[-16:] or [LAST]
    others = 16 - len(bins)
    fill = rng.choice(["dup", "low", "mid", "random"])
    if fill == "dup":
        rest = [bins[-1]] * others
    elif fill == "low":
        rest = list(range(others))
    elif fill == "mid":
        rest = [300 + 5 * i for i in range(others)]
    else:
        rest = [rng.randrange(1024 - width) for _ in range(others)]
    bins = bins + rest
    rng.shuffle(bins)
    return bins


def tail_set(rng, count):
    lines = []
    for i in range(count):
        bins = tail_map(rng)
        nltf = rng.choice([0, 0, 1, 2])
        tail_gap = rng.choice([0, 0, 3, 8, 15, 30])
        gap = rng.choice([0, 0, 0, -1])
        lines.append(line(f"tail_{i}", nltf, 1, 0, gap, bins, (tail_gap, rng.choice([0, 1]), -1, 0, 0)))
    return lines


# ----------------------------------------------------------------------------
# Last beats held until the earlier output pass is nearly out
# ----------------------------------------------------------------------------

# The update pass of the symbol before then still reads and writes the banks
# when the decoder's points come late, and the output pass's last reads fall
# close to the last tone.
def overlap_set(rng, count, end_masks):
    lines = []
    for i in range(count):
        if rng.random() < 0.6:
            mask = rng.choice(end_masks)
            bins = [1008 + j for j in range(16) if mask >> j & 1]
        else:
            bins = [bin for bin in range(1024 - rng.choice([32, 24, 20]), 1024)
                    if rng.random() < rng.choice([0.6, 0.8, 1.0])]
            bins = sorted(set(bins + [LAST]))[-16:]
        bins = padded(bins)
        rng.shuffle(bins)
        decoder = rng.choice([0, 3, 3, 3])
        extra = (rng.choice([0, 0, 0, 5]), rng.choice([0, 1]), rng.randint(0, 60), rng.randint(0, 16),
                 rng.choice([0, 100, 300, 800]))
        lines.append(line(f"overlap_{i}", 0, 4, decoder, 0, bins, extra))
    return lines


# ----------------------------------------------------------------------------
# Groups of adjacent pilots inside the symbol, update passes under the tones
# ----------------------------------------------------------------------------

def group_set(rng, count):
    lines = []
    for i in range(count):
        bins = []
        bin = rng.randrange(24, 900)
        while len(bins) < 16:
            size = rng.randint(2, 6)
            bins += [bin + j for j in range(size)]
            bin += size + rng.randint(1, 6)
        decoder = rng.choice([1, 2, 3])
        extra = (0, rng.choice([0, 1]), -1, 0, rng.choice([0, 200, 1000]))
        lines.append(line(f"group_{i}", rng.choice([0, 1]), 4, decoder, rng.choice([0, 0, -1]), bins[:16], extra))
    return lines


# Runs of five or more adjacent pilots ending in the last bin, with an odd
# number of pilots, gave the longest turnarounds of the full-rate set
def dense_end_masks():
    masks = []
    for mask in range(1, 1 << 16):
        top = 0
        while top < 16 and mask >> (15 - top) & 1:
            top += 1
        if top >= 5 and top % 2 == 1:
            masks.append(mask)
    return masks


def main():
    out_dir, shards = sys.argv[1], int(sys.argv[2])
    rng = random.Random(2026)
    sets = {"end": end_set(),
            "run": run_set(),
            "spread": spread_set(rng),
            "tail": tail_set(rng, 30000),
            "overlap": overlap_set(rng, 20000, dense_end_masks()),
            "group": group_set(rng, 8400)}
    lines = [text for name in sets for text in sets[name]]
    for shard in range(shards):
        with open(f"{out_dir}/maps_{shard}.txt", "w") as out:
            out.write("\n".join(lines[shard::shards]) + "\n")
    for name, group in sets.items():
        print(f"{name:8s} {len(group):7d} packets")


if __name__ == "__main__":
    main()
