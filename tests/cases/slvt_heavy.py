# ============================================================================
# slvt_heavy.py  DEF with SLVT just over its share
# ============================================================================

import math
import re
import sys

SHARE = 0.29

COMPONENT = re.compile(r"^(\s*- \S+ )(\S+)(_ASAP7_75t_)(R|L|SL)(\s)")
EXCLUDED  = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    input_path, output_path = sys.argv[1:3]
    with open(input_path) as layout:
        lines = layout.readlines()

    # Standard cells by flavour. A final DEF also holds the RVT cells of the
    # threshold swap, which count in the share as the check counts them.
    other = []
    slvt  = 0
    for number, line in enumerate(lines):
        match = COMPONENT.match(line)
        if match is None or EXCLUDED.match(match.group(2)):
            continue
        if match.group(4) == "SL":
            slvt += 1
        else:
            other.append(number)
    total = slvt + len(other)
    if total == 0:
        sys.exit(f"no standard cells in {input_path}")

    # LVT and RVT cells spread evenly over the list turn SLVT; every master
    # has all three.
    needed = max(0, math.ceil(SHARE * total) - slvt)
    for step in range(needed):
        number = other[step * len(other) // needed]
        lines[number] = COMPONENT.sub(r"\1\2\3SL\5", lines[number], count=1)

    with open(output_path, "w") as layout:
        layout.writelines(lines)
    print(f"{needed} LVT and RVT cells made SLVT: {slvt + needed} of {total} standard cells")


if __name__ == "__main__":
    main()
