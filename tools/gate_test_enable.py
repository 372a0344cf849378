# ============================================================================
# gate_test_enable.py  Moves clock gate test enables onto the scan enable
# ============================================================================

import re
import sys

source, target, port = sys.argv[1:4]
text = open(source).read()

# Nets tied low
low_nets = set(re.findall(r"TIELO\w*\s+\S+\s*\(\s*\.L\(([^)]+)\)\s*\);", text))
low_nets.add("1'b0")

# Clock gates
gate     = re.compile(r"(ICGx\w+\s+\S+\s*\()(.*?)(\);)", re.S)
test_pin = re.compile(r"\.SE\(([^)]*)\)")
counts   = {"moved": 0, "kept": 0}


def retie(match):
    pins  = match.group(2)
    found = test_pin.search(pins)
    if found is None:
        sys.exit(f"{source}: clock gate without a test enable: {match.group(0)[:80]}")
    net = found.group(1).strip()
    if net == port:
        counts["kept"] += 1
        return match.group(0)
    if net not in low_nets:
        sys.exit(f"{source}: clock gate test enable on {net}, neither {port} nor tied low")
    counts["moved"] += 1
    return match.group(1) + pins[:found.start(1)] + port + pins[found.end(1):] + match.group(3)


text = gate.sub(retie, text)
open(target, "w").write(text)
print(f"{target}: {counts['moved']} clock gates moved to {port}, {counts['kept']} on it already")
