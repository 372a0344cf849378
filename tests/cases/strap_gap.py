# ============================================================================
# strap_gap.py  Placed DEF without the VDD M9 straps mid-die
# ============================================================================

import re
import sys

# Wider than half a pad plus half a strap, so the VDD pads on the die's
# centre line cover no VDD strap.
GAP_UM = 20.0

DIE   = re.compile(r"^DIEAREA \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \) ;")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;")
STRAP = re.compile(r"^\s+NEW M9 \d+ \+ SHAPE STRIPE \( (-?\d+) -?\d+ \) \( (-?\d+|\*) -?\d+ \)")


def main():
    input_path, output_path = sys.argv[1:3]
    with open(input_path) as layout:
        lines = layout.readlines()

    dbu    = next(int(m.group(1)) for m in map(UNITS.match, lines) if m)
    die    = next(m for m in map(DIE.match, lines) if m)
    centre = (int(die.group(1)) + int(die.group(2))) / 2 / dbu

    # Straps of VDD only, within GAP_UM of the centre line
    kept    = []
    removed = 0
    net     = None
    for line in lines:
        if line.startswith("    - "):
            net = line.split()[1]
        match = STRAP.match(line)
        if net == "VDD" and match and abs(int(match.group(1)) / dbu - centre) < GAP_UM:
            removed += 1
            continue
        kept.append(line)
    if removed == 0:
        sys.exit(f"no VDD M9 strap within {GAP_UM} um of x = {centre} um")

    with open(output_path, "w") as layout:
        layout.writelines(kept)
    print(f"{removed} VDD M9 straps removed within {GAP_UM} um of x = {centre:.3f} um")


if __name__ == "__main__":
    main()
