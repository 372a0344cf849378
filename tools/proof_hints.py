# ============================================================================
# proof_hints.py  eqcheck hints of a mutant proof from a relation
# ============================================================================
# Usage: python3 tools/proof_hints.py NETLIST RELATION HINTS

import re
import sys

netlist, relation, hints = sys.argv[1:4]

# Registers of the candidate netlist by their RTL name, with the pin and net of
# their output. Synthesis maps them to QN flops, whose net is the complement.
FLOP = re.compile(r"^\s*DFF\w+\s+\\?(\S+?)\$_\w+\s*\(\s*\.(QN?)\(\s*(\S+?)\s*\)", re.M)
flops = {name: (pin, net) for name, pin, net in FLOP.findall(open(netlist).read())}
if not flops:
    sys.exit(f"proof_hints: no registers found in {netlist}")

words = {}
lines = [f"# generated-by: tools/proof_hints.py from {relation}"]


def word(side, name):
    if (side, name) not in words:
        symbol = f"{side}{len(words)}"
        if side == "A":
            lines.append(f"word {symbol} = A:\\{name}")
            words[side, name] = symbol
        else:
            if name not in flops:
                sys.exit(f"proof_hints: {netlist} has no register {name}")
            pin, net = flops[name]
            lines.append(f"word {symbol} = B:{net}")
            words[side, name] = ("~" if pin == "QN" else "") + symbol
    return words[side, name]


def expand(text):
    repeat = re.match(r"for K in (\d+)\.\.(\d+): (.*)$", text)
    if not repeat:
        return [text]
    first, last, body = int(repeat.group(1)), int(repeat.group(2)), repeat.group(3)
    return [re.sub(r"\{(?:(\d+)\+)?K\}", lambda m: str(int(m.group(1) or 0) + k), body)
            for k in range(first, last + 1)]


# Relation lines name registers as A:name (the original) and B:name (the
# mutant); unpaired lists the mutant's registers that have no partner.
unpaired = set()
for raw in open(relation):
    text = raw.split("#")[0].strip()
    for line in expand(text) if text else []:
        if line.startswith("unpaired "):
            unpaired.add(line.split()[1])
            continue
        line = re.sub(r"\b([AB]):([A-Za-z_][\w.]*(?:\[\d+\])?)", lambda m: word(m.group(1), m.group(2)), line)
        inverted = re.match(r"(map|start) ~(\w+) = (.*)$", line)
        if inverted:
            line = f"{inverted.group(1)} {inverted.group(2)} = ~({inverted.group(3)})"
        lines.append(line)

missing = unpaired - flops.keys()
if missing:
    sys.exit(f"proof_hints: {netlist} has no register {sorted(missing)[0]}")

# Every other register of the mutant holds what its namesake holds
for name in sorted(flops.keys() - unpaired):
    mutant = word("B", name)
    original = word("A", name)
    inverted = mutant.startswith("~")
    lines.append(f"map {mutant.lstrip('~')} = {'~' if inverted else ''}{original}")

open(hints, "w").write("\n".join(lines) + "\n")
print(f"proof_hints: {len(flops)} registers, {len(unpaired)} unpaired, into {hints}")
