# ============================================================================
# broken_scan_link.py  Netlist with one scan chain link bypassed
# ============================================================================

import re
import sys

CHAIN = 7
INDEX = 400


def main():
    netlist_path, report_path, output_path = sys.argv[1:4]

    # The register at INDEX takes its scan input from the one before its
    # predecessor, so the chain loses one register and changes polarity.
    names = {}
    with open(report_path) as report:
        for line in report:
            chain, index, _clock, name = line.split()
            if int(chain) == CHAIN and int(index) in (INDEX - 1, INDEX):
                names[int(index)] = name.replace("\\", "")
    if len(names) != 2:
        sys.exit(f"chain {CHAIN} has no registers {INDEX - 1} and {INDEX}")

    with open(netlist_path) as netlist:
        text = netlist.read()

    def scan_input(name):
        pattern = re.compile(r"\n SDFH\w+ \\?" + re.escape(name) + r" +\(([^;]*?)\.SI\(([^)]*)\)", re.S)
        match = pattern.search(text)
        if match is None:
            sys.exit(f"register {name} not found in {netlist_path}")
        return match

    bypassed = scan_input(names[INDEX - 1]).group(2)
    target   = scan_input(names[INDEX])
    text = text[:target.start(2)] + bypassed + text[target.end(2):]

    with open(output_path, "w") as output:
        output.write(text)
    print(f"chain {CHAIN}: {names[INDEX]} now scans {bypassed}, bypassing {names[INDEX - 1]}")


if __name__ == "__main__":
    main()
