# ============================================================================
# capture_inverted_d.py  Netlist with one register's D input inverted
# ============================================================================

import re
import sys

REGISTER = "u_apb_regs.track[3]$_DFF_P_"


def main():
    netlist_path, output_path = sys.argv[1:3]
    with open(netlist_path) as netlist:
        text = netlist.read()

    def instance(name):
        pattern = re.compile(r"\n (\w+) \\?" + re.escape(name) + r" +\((.*?)\);", re.S)
        match = pattern.search(text)
        if match is None:
            sys.exit(f"instance {name} not found in {netlist_path}")
        return match

    def driver(net):
        pattern = re.compile(r"\n (\w+) \\?(\S+) +\(([^;]*?)\.Y\(" + re.escape(net) + r"\s*\)", re.S)
        match = pattern.search(text)
        if match is None:
            sys.exit(f"no single-output driver of {net} in {netlist_path}")
        return match

    # Register D takes the input of the inverter in front of it, found past
    # any buffers, so this register alone sees the inverse of its data.
    register = instance(REGISTER)
    data = re.search(r"\.D\(([^)]*)\)", register.group(2))
    net = data.group(1).strip()
    while True:
        cell = driver(net)
        source = re.search(r"\.A\(([^)]*)\)", cell.group(3)).group(1).strip()
        if cell.group(1).startswith("INV"):
            break
        if not cell.group(1).startswith("BUF"):
            sys.exit(f"{REGISTER}: {cell.group(2)} ({cell.group(1)}) is no buffer or inverter")
        net = source

    if source.startswith("\\"):
        source += " "
    start = register.start(2) + data.start(1)
    end = register.start(2) + data.end(1)
    text = text[:start] + source + text[end:]

    with open(output_path, "w") as output:
        output.write(text)
    print(f"{REGISTER}: D now takes {source}, before inverter {cell.group(2)}")


if __name__ == "__main__":
    main()
