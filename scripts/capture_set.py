# ============================================================================
# capture_set.py  Scan registers whose capture follows from scanned state
# ============================================================================

import argparse
import fnmatch
import gzip
import re
import sys
from collections import Counter

MAX_SOURCES = 6
MAX_NETS    = 24
MIN_CHOSEN  = 48
MIN_CHAINS  = 4


class Refused(Exception):
    pass


# ============================================================================
# Liberty functions
# ============================================================================

TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|(.))")


def compile_function(text):
    """Returns (pins, evaluate) for a Liberty function string."""
    tokens = []
    for name, constant, symbol in TOKEN.findall(text):
        if name:
            tokens.append(("pin", name))
        elif constant:
            tokens.append(("const", constant == "1"))
        elif symbol.strip():
            tokens.append(("op", symbol))
    position = 0
    pins = set()

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        token = peek()
        position += 1
        return token

    def primary():
        kind, value = take()
        if kind == "pin":
            pins.add(value)
            node = lambda values, pin=value: values[pin]
        elif kind == "const":
            node = lambda values, constant=value: constant
        elif (kind, value) == ("op", "("):
            node = disjunction()
            if take() != ("op", ")"):
                raise ValueError(f"unbalanced function {text!r}")
        elif (kind, value) == ("op", "!"):
            inner = primary()
            node = lambda values, inner=inner: not inner(values)
        else:
            raise ValueError(f"unexpected {value!r} in function {text!r}")
        while peek() == ("op", "'"):
            take()
            node = lambda values, inner=node: not inner(values)
        return node

    def exclusive():
        node = primary()
        while peek() == ("op", "^"):
            take()
            right = primary()
            node = lambda values, left=node, right=right: left(values) != right(values)
        return node

    def conjunction():
        node = exclusive()
        while True:
            kind, value = peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                take()
            elif not (kind in ("pin", "const") or (kind, value) in (("op", "("), ("op", "!"))):
                return node
            right = exclusive()
            node = lambda values, left=node, right=right: left(values) and right(values)

    def disjunction():
        node = conjunction()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            right = conjunction()
            node = lambda values, left=node, right=right: left(values) or right(values)
        return node

    evaluate = disjunction()
    if position != len(tokens):
        raise ValueError(f"trailing text in function {text!r}")
    return pins, evaluate


class LibraryCell:
    def __init__(self, name):
        self.name      = name
        self.direction = {}
        self.function  = {}
        self.roles     = {}
        self.state     = None
        self.gate      = False

    @property
    def combinational(self):
        return self.state is None and not self.gate


def read_liberty(paths):
    cells = {}
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)')
    pin_pattern  = re.compile(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)')
    attribute    = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        with opener(path, "rt") as library:
            for line in library:
                match = cell_pattern.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), LibraryCell(match.group(1)))
                    cell_depth = depth
                elif cell is not None:
                    match = pin_pattern.match(line)
                    if match and pin is None:
                        pin = match.group(1)
                        pin_depth = depth
                    elif re.match(r"^\s*(ff|latch|statetable)\s*\(", line):
                        cell.state = cell.state or {}
                    else:
                        match = attribute.match(line)
                        if match:
                            key, value = match.group(1), match.group(2).strip()
                            if key == "clock_gating_integrated_cell":
                                cell.gate = True
                            elif pin is not None and depth == pin_depth + 1:
                                if key == "direction":
                                    cell.direction[pin] = value
                                elif key == "function":
                                    cell.function[pin] = value
                                elif key.startswith("clock_gate_") and key.endswith("_pin") and value == "true":
                                    cell.roles[key[len("clock_gate_"):-len("_pin")]] = pin
                            elif cell.state is not None and key in ("next_state", "clocked_on"):
                                cell.state[key] = value
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    if not cells:
        raise SystemExit("capture set: no cells read from the Liberty files")
    return cells


def scan_flop_checked(cell):
    """True for a flop that stores the inverted capture (QN = !D with SE low)."""
    if cell.state is None or cell.gate or cell.state.get("clocked_on") != "CLK":
        return False
    if cell.function.get("QN") != "IQN" or "next_state" not in cell.state:
        return False
    _, next_state = compile_function(cell.state["next_state"])
    for data in (False, True):
        for scan in (False, True):
            if next_state({"D": data, "SE": False, "SI": scan}) != (not data):
                return False
            if next_state({"D": data, "SE": True, "SI": scan}) != (not scan):
                return False
    return True


# ============================================================================
# Netlist
# ============================================================================

INSTANCE   = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)")
PORT       = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", re.S)


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    with open(path) as netlist:
        text = re.sub(r"//[^\n]*", "", netlist.read())
    body = re.search(r"\bmodule\b.*?\);(.*)\bendmodule\b", text, re.S)
    if body is None:
        raise SystemExit(f"capture set: no module in {path}")
    inputs = set()
    instances = {}
    for statement in body.group(1).split(";"):
        if not statement.strip():
            continue
        port = PORT.match(statement)
        if port:
            direction, high, low, names = port.groups()
            for name in names.split(","):
                name = net_name(name)
                if high is None:
                    bits = [name]
                else:
                    step = 1 if int(high) >= int(low) else -1
                    bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step)]
                if direction == "input":
                    inputs.update(bits)
            continue
        if re.match(r"^\s*wire\b", statement):
            continue
        match = INSTANCE.match(statement)
        if match is None:
            raise SystemExit(f"capture set: unparsed statement in {path}: {statement.strip()[:80]}")
        master, name, connections = match.groups()
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(connections)}
        instances[net_name(name)] = (master, pins)
    return inputs, instances


def read_chains(path):
    position = {}
    domain = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) != 4:
                raise SystemExit(f"capture set: unparsed chain report line: {line.strip()}")
            chain, index, clock, name = fields
            name = name.replace("\\", "")
            position[name] = (int(chain), int(index))
            domain[int(chain)] = clock
    return position, domain


# ============================================================================
# Tracing
# ============================================================================

class Design:
    def __init__(self, cells, inputs, instances, scan_enable, constants):
        self.cells       = cells
        self.inputs      = inputs
        self.instances   = instances
        self.scan_enable = scan_enable
        self.constants   = constants
        self.driver      = {}
        for name, (master, pins) in instances.items():
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, net in pins.items():
                if cell.direction.get(pin) == "output":
                    self.driver[net] = (name, pin)
        self.compiled = {}

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(self.cells[master].function[pin])
        return self.compiled[key]

    def single_input(self, master, pin):
        """For a buffer or inverter output, its input pin and whether it inverts."""
        cell = self.cells[master]
        inputs = [name for name, direction in cell.direction.items() if direction == "input"]
        if not cell.combinational or len(inputs) != 1:
            return None
        if pin not in cell.function:
            return None
        _, evaluate = self.function(master, pin)
        low, high = evaluate({inputs[0]: False}), evaluate({inputs[0]: True})
        if low == high:
            return None
        return inputs[0], low

    def through_buffers(self, net):
        """The net at the start of a run of buffers and inverters, its driver
        there and whether the run inverts."""
        inverted = False
        while net in self.driver:
            name, pin = self.driver[net]
            master, pins = self.instances[name]
            step = self.single_input(master, pin)
            if step is None:
                return net, (name, pin), inverted
            net = pins[step[0]]
            inverted ^= step[1]
        return net, None, inverted

    def is_scan_enable(self, net):
        start, driver, inverted = self.through_buffers(net)
        return driver is None and start == self.scan_enable and not inverted

    def clock_root(self, net):
        """The clock port and the gates that a register clock passes."""
        gates = []
        while True:
            start, driver, inverted = self.through_buffers(net)
            if inverted:
                raise Refused("inverted clock")
            if driver is None:
                if start in self.inputs:
                    return start, gates
                raise Refused("clock without driver")
            name, pin = driver
            master, pins = self.instances[name]
            cell = self.cells[master]
            if not cell.gate or pin != cell.roles.get("out"):
                raise Refused(f"clock through {master}")
            if not self.is_scan_enable(pins[cell.roles["test"]]):
                raise Refused("clock gate test enable not on scan enable")
            gates.append(pins[cell.roles["enable"]])
            net = pins[cell.roles["clock"]]

    def cone(self, net, sources, visited):
        """Collects the registers behind a net into sources."""
        if net in visited:
            return
        visited.add(net)
        if net in self.constants:
            return
        if net not in self.driver:
            raise Refused("input port" if net in self.inputs else "undriven or macro net")
        name, pin = self.driver[net]
        master, pins = self.instances[name]
        cell = self.cells[master]
        if cell.state is not None and not cell.gate:
            sources.add(name)
            if len(sources) > MAX_SOURCES:
                raise Refused("too many sources")
            return
        if not cell.combinational:
            raise Refused(f"cone through {master}")
        if len(visited) > MAX_NETS:
            raise Refused("cone too large")
        used, _ = self.function(master, pin)
        for input_pin in sorted(used):
            self.cone(pins[input_pin], sources, visited)

    def value(self, net, state, memo):
        """Net value given the logical state (the captured D) of each source."""
        if net in memo:
            return memo[net]
        if net in self.constants:
            return self.constants[net]
        name, pin = self.driver[net]
        master, pins = self.instances[name]
        if name in state:
            result = not state[name]
        else:
            used, evaluate = self.function(master, pin)
            result = evaluate({input_pin: self.value(pins[input_pin], state, memo) for input_pin in used})
        memo[net] = result
        return result


# ============================================================================
# Selection
# ============================================================================

def trace_register(design, name, roots, position):
    _, pins = design.instances[name]
    root, enables = roots[name]

    sources = set()
    visited = set()
    design.cone(pins["D"], sources, visited)
    for enable in enables:
        design.cone(enable, sources, visited)
    if enables:
        sources.add(name)
    if len(sources) > MAX_SOURCES:
        raise Refused("too many sources")
    for source in sources:
        if source not in position:
            raise Refused("source not in a chain")
        if roots.get(source, (None,))[0] != root:
            raise Refused("source in another clock domain")

    # Truth table over the sources, bit i of the row index being source i
    order = sorted(sources, key=lambda source: position[source])
    table = 0
    for row in range(1 << len(order)):
        state = {source: bool(row >> bit & 1) for bit, source in enumerate(order)}
        memo = {}
        captured = design.value(pins["D"], state, memo)
        if not all(design.value(enable, state, memo) for enable in enables):
            captured = state[name]
        table |= int(captured) << row
    if table in (0, (1 << (1 << len(order))) - 1):
        raise Refused("constant capture")
    if name in order:
        bit = order.index(name)
        if all((table >> row & 1) == (row >> bit & 1) for row in range(1 << len(order))):
            raise Refused("holds with the inputs of the bench")
    return order, table, len(visited), bool(enables)


def kind_of(name, order, gated):
    if gated:
        return "gated"
    if name in order:
        return "feedback"
    return "copy" if len(order) == 1 else "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("table")
    parser.add_argument("listing")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--macros", nargs="*", default=[], help="masters without a Liberty function")
    parser.add_argument("--free", nargs="*", default=[], help="input ports that the bench drives")
    parser.add_argument("--value", nargs="*", default=[], help="PORT=HEX held by the bench, others low")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    inputs, instances = read_netlist(arguments.netlist)
    position, domains = read_chains(arguments.chains)

    # The bench holds every other input port constant, low unless given
    values = {}
    for setting in arguments.value:
        port, _, value = setting.partition("=")
        values[port] = int(value, 16)
    constants = {}
    for port in inputs:
        base, _, bit = port.partition("[")
        if base not in arguments.free and base != arguments.scan_enable:
            constants[port] = bool(values.get(base, 0) >> int(bit.rstrip("]") or 0) & 1)
    unknown = set(values) - {port.partition("[")[0] for port in constants}
    if unknown:
        raise SystemExit(f"capture set: no such input ports {' '.join(sorted(unknown))}")
    design = Design(cells, inputs, instances, arguments.scan_enable, constants)

    # Every register must be a known scan flop in the report
    registers = []
    for name, (master, pins) in instances.items():
        cell = cells.get(master)
        if cell is None:
            if pins and not any(fnmatch.fnmatch(master, pattern) for pattern in arguments.macros):
                raise SystemExit(f"capture set: {name} is a {master}, which no Liberty file holds")
            continue
        if cell.combinational or cell.gate:
            continue
        if not scan_flop_checked(cell):
            raise SystemExit(f"capture set: {name} is a {master}, not a scan flop of the expected form")
        if name not in position:
            raise SystemExit(f"capture set: {name} is in no scan chain")
        registers.append(name)
    if len(registers) != len(position):
        raise SystemExit(f"capture set: {len(position)} registers in the report, {len(registers)} in the netlist")

    # Chain order of the report against the scan inputs
    by_position = {spot: name for name, spot in position.items()}
    for name in registers:
        chain, index = position[name]
        if index == 0:
            continue
        start, driver, inverted = design.through_buffers(instances[name][1]["SI"])
        if driver is None or driver[0] != by_position.get((chain, index - 1)) or inverted:
            raise SystemExit(f"capture set: {name} does not scan from chain {chain} register {index - 1}")

    # Clock roots and scan enables, which every register must have
    roots = {}
    for name in registers:
        try:
            roots[name] = design.clock_root(instances[name][1]["CLK"])
        except Refused as reason:
            raise SystemExit(f"capture set: {name}: {reason}")
        if not design.is_scan_enable(instances[name][1]["SE"]):
            raise SystemExit(f"capture set: {name}: scan enable pin not on {arguments.scan_enable}")
        chain = position[name][0]
        if roots[name][0] != domains[chain]:
            raise SystemExit(f"capture set: {name} in chain {chain} ({domains[chain]}) is clocked from {roots[name][0]}")

    chosen = []
    refusals = Counter()
    for name in sorted(roots, key=lambda name: position[name]):
        try:
            order, table, size, gated = trace_register(design, name, roots, position)
        except Refused as reason:
            refusals[str(reason)] += 1
            continue
        chosen.append((name, order, table, size, gated))

    chains = sorted({position[name][0] for name, *_ in chosen})
    if len(chosen) < MIN_CHOSEN or len(chains) < MIN_CHAINS:
        raise SystemExit(f"capture set: only {len(chosen)} registers on {len(chains)} chains qualify")
    missing = set(domains.values()) - {domains[chain] for chain in chains}
    if missing:
        raise SystemExit(f"capture set: no register qualifies in the {' '.join(sorted(missing))} domain")

    # Bench table: target, source count, six sources, truth table, name
    with open(arguments.table, "w") as table_file:
        for name, order, table, _, _ in chosen:
            fields = list(position[name]) + [len(order)]
            for bit in range(MAX_SOURCES):
                fields += list(position[order[bit]]) if bit < len(order) else [0, 0]
            table_file.write(" ".join(str(field) for field in fields) + f" {table:016x} {name}\n")

    # Listing for the reader
    kinds = Counter()
    with open(arguments.listing, "w") as listing:
        listing.write(f"# {arguments.netlist}\n# chain index kind nets register <- sources\n")
        for name, order, table, size, gated in chosen:
            kind = kind_of(name, order, gated)
            kinds[kind] += 1
            chain, index = position[name]
            listing.write(f"{chain:3d} {index:4d} {kind:8s} {size:3d} {name} <- {' '.join(order)}\n")
        listing.write("# refused\n")
        for reason, count in refusals.most_common():
            listing.write(f"#   {count:6d} {reason}\n")

    print(f"capture set: {len(chosen)} of {len(registers)} registers on chains {' '.join(map(str, chains))}")
    print("capture set: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    print("capture set: refused " + ", ".join(f"{count} {reason}" for reason, count in refusals.most_common()))


if __name__ == "__main__":
    main()
