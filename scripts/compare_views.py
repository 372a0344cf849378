#!/usr/bin/env python3
# ============================================================================
# compare_views.py  Timing model against the one of a release
# ============================================================================

import argparse
import fnmatch
import re
import sys

TIME_UNITS = {"fs": 0.001, "ps": 1.0, "ns": 1000.0, "us": 1.0e6}
CAP_UNITS  = {"ff": 1.0, "pf": 1000.0}

CLOCK_TREE_TYPES    = ("min_clock_tree_path", "max_clock_tree_path")
CONSTRAINT_PREFIXES = ("setup_", "hold_", "recovery_", "removal_", "non_seq_setup_", "non_seq_hold_")
DELAY_TYPES         = ("rising_edge", "falling_edge", "combinational", "combinational_rise",
                       "combinational_fall")

# The clock pins' pulse width and period limits are judged as constraints: a
# larger one asks more of the chip's clock, like a larger setup time.
CLOCK_LIMIT_TYPES = ("min_pulse_width", "minimum_period")

DELAY_TABLES      = ("cell_rise", "cell_fall")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")
TRANSITION_TABLES = ("rise_transition", "fall_transition")

# Pin groups that hold no timing of the port; read for their syntax only.
PIN_GROUPS_NOT_JUDGED = ("internal_power", "receiver_capacitance")

SHOWN_FAULTS = 20


class LibertyError(Exception):
    pass


# ============================================================================
# Liberty syntax
# ============================================================================

TOKEN = re.compile(r'''
      (?P<space>[ \t\r\n]+|/\*.*?\*/|\\[ \t]*\n)
    | (?P<string>"(?:[^"\\\n]|\\.)*")
    | (?P<punct>[(){}:;,])
    | (?P<word>[^\s(){}:;,"\\]+)
''', re.S | re.X)


def tokenize(text):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise LibertyError(f"line {line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "string":
            tokens.append(("word", value[1:-1], line))
        elif kind != "space":
            tokens.append((kind if kind == "word" else value, value, line))
        line += value.count("\n")
        position = match.end()
    tokens.append(("end", "", line))
    return tokens


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = []
        self.groups = []

    def attribute(self, name, default=None):
        return self.attributes.get(name, (default, self.line))[0]

    def complex_attributes(self, name):
        return [(args, line) for key, args, line in self.complex if key == name]


class Parser:
    def __init__(self, text):
        self.tokens = tokenize(text)
        self.index = 0

    def peek(self):
        return self.tokens[self.index]

    def take(self, kind):
        token = self.tokens[self.index]
        if token[0] != kind:
            found = token[1] or "end of file"
            raise LibertyError(f"line {token[2]}: expected {kind!r}, found {found!r}")
        self.index += 1
        return token

    def library(self):
        _, name, line = self.take("word")
        group = self.statement_after(name, line)
        if not isinstance(group, Group) or group.kind != "library":
            raise LibertyError(f"line {line}: the file does not open with a library group")
        self.take("end")
        return group

    def statement_after(self, name, line):
        kind = self.peek()[0]
        if kind == ":":
            self.take(":")
            value = self.take("word")[1]
            self.take(";")
            return ("simple", name, value, line)
        if kind != "(":
            raise LibertyError(f"line {line}: {name} is neither an attribute nor a group")

        # Arguments
        self.take("(")
        args = []
        while self.peek()[0] != ")":
            args.append(self.take("word")[1])
            if self.peek()[0] == ",":
                self.take(",")
            elif self.peek()[0] != ")":
                raise LibertyError(f"line {self.peek()[2]}: unexpected {self.peek()[1]!r} in {name}()")
        self.take(")")

        if self.peek()[0] == ";":
            self.take(";")
            return ("complex", name, args, line)
        self.take("{")
        group = Group(name, args, line)
        while self.peek()[0] != "}":
            _, inner_name, inner_line = self.take("word")
            item = self.statement_after(inner_name, inner_line)
            if isinstance(item, Group):
                group.groups.append(item)
            elif item[0] == "simple":
                if item[1] in group.attributes:
                    raise LibertyError(f"line {inner_line}: {item[1]} given twice in {name}")
                group.attributes[item[1]] = (item[2], inner_line)
            else:
                group.complex.append(item[1:])
        self.take("}")
        return group


# ============================================================================
# Timing model
# ============================================================================

def numbers(text, line):
    try:
        values = [float(word) for word in text.split(",")]
    except ValueError:
        raise LibertyError(f"line {line}: not a list of numbers: {text!r}")
    if any(value != value or value in (float("inf"), float("-inf")) for value in values):
        raise LibertyError(f"line {line}: not a finite number in {text!r}")
    return values


def unit_scale(text, units, what, line):
    match = re.fullmatch(r"\s*(\d+(?:\.\d*)?)\s*([A-Za-z]+)\s*", text)
    if match is None or match.group(2).lower() not in units:
        raise LibertyError(f"line {line}: {what} {text!r} is not read")
    return float(match.group(1)) * units[match.group(2).lower()]


class Table:
    def __init__(self, kind, variables, indices, values, line):
        self.kind = kind
        self.variables = variables
        self.indices = indices
        self.values = values
        self.line = line


class Model:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            library = Parser(handle.read()).library()

        self.name = library.args[0] if library.args else ""
        self.operating = {key: library.attribute(key) for key in
                          ("nom_process", "nom_temperature", "nom_voltage")}

        # Units
        time_unit, line = library.attributes.get("time_unit", (None, library.line))
        if time_unit is None:
            raise LibertyError(f"line {line}: the library has no time_unit")
        self.time_scale = unit_scale(time_unit, TIME_UNITS, "time_unit", line)
        self.cap_scale = None
        for args, line in library.complex_attributes("capacitive_load_unit"):
            if len(args) != 2:
                raise LibertyError(f"line {line}: capacitive_load_unit {args} is not read")
            self.cap_scale = unit_scale("".join(args), CAP_UNITS, "capacitive_load_unit", line)

        # Templates and bus types
        self.templates = {}
        self.bus_types = {}
        cells = []
        for group in library.groups:
            if group.kind == "lu_table_template":
                self.templates[group.args[0]] = self.read_template(group)
            elif group.kind == "type":
                self.bus_types[group.args[0]] = self.read_bus_type(group)
            elif group.kind == "cell":
                cells.append(group)
        if len(cells) != 1:
            raise LibertyError(f"the library holds {len(cells)} cells, not one")

        # Ports and arcs
        self.cell = cells[0].args[0]
        self.ports = {}
        self.buses = {}
        self.supplies = set()
        self.arcs = {}
        for group in cells[0].groups:
            if group.kind == "pg_pin":
                self.supplies.update(group.args)
            elif group.kind == "pin":
                for name in group.args:
                    self.read_pin(group, name, None)
            elif group.kind == "bus":
                self.read_bus(group)
            else:
                raise LibertyError(f"line {group.line}: {group.kind} group in the cell is not read")
        if not self.ports:
            raise LibertyError(f"cell {self.cell} has no pins")

    # ------------------------------------------------------------------------
    # Library groups
    # ------------------------------------------------------------------------

    def read_template(self, group):
        variables = []
        indices = []
        for number in (1, 2, 3):
            variable = group.attribute(f"variable_{number}")
            index = group.complex_attributes(f"index_{number}")
            if variable is None:
                if index:
                    raise LibertyError(f"line {group.line}: index_{number} without variable_{number}")
                break
            if len(index) != 1 or len(index[0][0]) != 1:
                raise LibertyError(f"line {group.line}: template {group.args[0]} lacks one index_{number}")
            variables.append(variable)
            indices.append(numbers(index[0][0][0], index[0][1]))
        return variables, indices

    def read_bus_type(self, group):
        try:
            first = int(group.attribute("bit_from"))
            last = int(group.attribute("bit_to"))
        except (TypeError, ValueError):
            raise LibertyError(f"line {group.line}: type {group.args[0]} has no bit_from and bit_to")
        step = 1 if last >= first else -1
        return list(range(first, last + step, step))

    def read_bus(self, group):
        name = group.args[0]
        bus_type = group.attribute("bus_type")
        if bus_type not in self.bus_types:
            raise LibertyError(f"line {group.line}: bus {name} has no known bus_type")
        bits = self.bus_types[bus_type]
        direction = group.attribute("direction")
        self.buses[name] = (direction, tuple(bits))
        for bit in bits:
            self.add_port(f"{name}[{bit}]", direction, False, group.line)

        for inner in group.groups:
            if inner.kind == "pin":
                for text in inner.args:
                    for bit in self.bus_bits(name, bits, text, inner.line):
                        self.read_pin(inner, f"{name}[{bit}]", direction)
            elif inner.kind == "timing":
                for bit in bits:
                    self.read_timing(inner, f"{name}[{bit}]")
            elif inner.kind not in PIN_GROUPS_NOT_JUDGED:
                raise LibertyError(f"line {inner.line}: {inner.kind} group in bus {name} is not read")

    def bus_bits(self, bus, bits, text, line):
        match = re.fullmatch(r"(?:(.+)\[)?(\d+)(?::(\d+))?(\])?", text)
        if match is None or (match.group(1) is not None) != (match.group(4) is not None) \
                or (match.group(1) not in (None, bus)):
            raise LibertyError(f"line {line}: pin {text} does not name a bit of bus {bus}")
        first = int(match.group(2))
        last = int(match.group(3)) if match.group(3) else first
        step = 1 if last >= first else -1
        named = list(range(first, last + step, step))
        if not set(named) <= set(bits):
            raise LibertyError(f"line {line}: pin {text} lies outside bus {bus}")
        return named

    # ------------------------------------------------------------------------
    # Pins and timing groups
    # ------------------------------------------------------------------------

    def add_port(self, name, direction, clock, line):
        if direction not in ("input", "output", "inout"):
            raise LibertyError(f"line {line}: pin {name} has direction {direction}")
        self.ports[name] = {"direction": direction, "clock": clock, "read": False}

    def read_pin(self, group, name, bus_direction):
        direction = group.attribute("direction", bus_direction)
        clock = group.attribute("clock", "false") == "true"
        if name in self.ports and (self.ports[name]["read"] or bus_direction is None):
            raise LibertyError(f"line {group.line}: pin {name} given twice")
        self.add_port(name, direction, clock, group.line)
        self.ports[name]["read"] = True

        for inner in group.groups:
            if inner.kind == "timing":
                self.read_timing(inner, name)
            elif inner.kind not in PIN_GROUPS_NOT_JUDGED:
                raise LibertyError(f"line {inner.line}: {inner.kind} group in pin {name} is not read")

    def read_timing(self, group, pin):
        timing_type = group.attribute("timing_type", "combinational")
        if not (timing_type in CLOCK_TREE_TYPES + DELAY_TYPES + CLOCK_LIMIT_TYPES
                or timing_type.startswith(CONSTRAINT_PREFIXES)):
            raise LibertyError(f"line {group.line}: timing_type {timing_type} of pin {pin} is not judged")
        for name in ("when", "related_bus_pins", "related_output_pin"):
            if name in group.attributes:
                raise LibertyError(f"line {group.line}: {name} in a timing group of pin {pin} is not read")

        # The writer puts the early times in the group that carries an
        # sdf_cond, so that group is keyed apart from the late one.
        label = timing_type + ("(early)" if "sdf_cond" in group.attributes else "")

        tables = {}
        for inner in group.groups:
            if inner.kind not in DELAY_TABLES + CONSTRAINT_TABLES + TRANSITION_TABLES:
                raise LibertyError(f"line {inner.line}: {inner.kind} table of pin {pin} is not read")
            if inner.kind in tables:
                raise LibertyError(f"line {inner.line}: two {inner.kind} tables in one timing group")
            tables[inner.kind] = self.read_table(inner)

        related = group.attribute("related_pin", "-").split() or ["-"]
        for related_pin in related:
            key = (pin, related_pin, label)
            if key in self.arcs:
                raise LibertyError(f"line {group.line}: second {label} group of pin {pin} from {related_pin}")
            self.arcs[key] = {"type": timing_type, "tables": tables, "line": group.line}

    def read_table(self, group):
        if len(group.args) != 1:
            raise LibertyError(f"line {group.line}: {group.kind} names no template")
        template = group.args[0]
        if template == "scalar":
            variables, indices = [], []
        elif template in self.templates:
            variables, indices = self.templates[template]
            variables, indices = list(variables), list(indices)
        else:
            raise LibertyError(f"line {group.line}: template {template} is not defined")

        # Indices of the table itself take the template's place
        for number in range(1, len(variables) + 1):
            own = group.complex_attributes(f"index_{number}")
            if len(own) > 1 or (own and len(own[0][0]) != 1):
                raise LibertyError(f"line {group.line}: index_{number} of {group.kind} is not read")
            if own:
                indices[number - 1] = numbers(own[0][0][0], own[0][1])
        indices = [[value * self.index_scale(variable, group.line) for value in index]
                   for variable, index in zip(variables, indices)]

        # Values, one row for each point of index_1
        rows = group.complex_attributes("values")
        if len(rows) != 1:
            raise LibertyError(f"line {group.line}: {group.kind} holds {len(rows)} values attributes")
        args, line = rows[0]
        values = [[value * self.time_scale for value in numbers(text, line)] for text in args]
        shape = [len(index) for index in indices]
        if len(shape) > 2:
            raise LibertyError(f"line {group.line}: three-dimensional {group.kind} is not read")
        expected = {0: (1, 1), 1: (1, shape[0] if shape else 0), 2: tuple(shape)}[len(shape)]
        if len(values) != expected[0] or any(len(row) != expected[1] for row in values):
            found = "x".join(str(len(row)) for row in values)
            raise LibertyError(f"line {line}: {group.kind} values {found} do not fit the indices {shape}")
        return Table(group.kind, variables, indices, values, group.line)

    def index_scale(self, variable, line):
        if "transition" in variable or "time" in variable:
            return self.time_scale
        if "capacitance" in variable:
            if self.cap_scale is None:
                raise LibertyError(f"line {line}: capacitance index without capacitive_load_unit")
            return self.cap_scale
        raise LibertyError(f"line {line}: index variable {variable} is not read")


# ============================================================================
# Comparison
# ============================================================================

class Comparison:
    def __init__(self, corner, reference, model, limit, periods, arc_limits=(), clock_change=False):
        self.corner = corner
        self.reference = reference
        self.model = model
        self.limit = limit
        self.arc_limits = arc_limits
        self.clock_change = clock_change
        self.allowed = []
        self.faults = []
        self.worst = None
        self.insertion = {}
        self.periods = periods
        self.clock_limits = {}
        self.arcs = 0

    def fault(self, pin, related, label, table, message, worse=None):
        rank = float("inf") if worse is None else worse
        subject = " ".join(field for field in (pin, related, label, table) if field is not None)
        self.faults.append((rank, f"FAIL  {self.corner} {subject}: {message}"))

    def run(self):
        self.compare_library()
        self.compare_ports()
        self.compare_arcs()
        return self.faults

    # ------------------------------------------------------------------------
    # Library and ports
    # ------------------------------------------------------------------------

    def compare_library(self):
        reference, model = self.reference, self.model
        for role, name in (("reference", reference.name), ("model", model.name)):
            suffix = re.search(r"_(SS|FF|TT)$", name)
            if suffix and suffix.group(1) != self.corner:
                self.fault(role, None, None, None, f"library {name} is not a {self.corner} model")
        if model.name != reference.name:
            self.fault("model", None, None, None, f"library {model.name}, reference {reference.name}")
        if model.cell != reference.cell:
            self.fault("model", None, None, None, f"cell {model.cell}, reference {reference.cell}")
        for key, value in reference.operating.items():
            if model.operating[key] != value:
                self.fault("model", None, None, None, f"{key} {model.operating[key]}, reference {value}")
        if model.supplies != reference.supplies:
            self.fault("model", None, None, None, "supply pins " + " ".join(sorted(model.supplies))
                       + ", reference " + " ".join(sorted(reference.supplies)))

    def compare_ports(self):
        reference, model = self.reference, self.model
        for name in sorted(set(reference.buses) | set(model.buses)):
            if name not in model.buses:
                self.fault(name, None, None, None, "bus missing from the model")
            elif name not in reference.buses:
                self.fault(name, None, None, None, "bus not in the reference")
            elif model.buses[name] != reference.buses[name]:
                self.fault(name, None, None, None, "bus direction or bits differ from the reference")
        for name in sorted(set(reference.ports) | set(model.ports)):
            if name not in model.ports:
                self.fault(name, None, None, None, "port missing from the model")
            elif name not in reference.ports:
                self.fault(name, None, None, None, "port not in the reference")
            else:
                for key in ("direction", "clock"):
                    if model.ports[name][key] != reference.ports[name][key]:
                        self.fault(name, None, None, None, f"{key} {model.ports[name][key]}, "
                                   f"reference {reference.ports[name][key]}")

    # ------------------------------------------------------------------------
    # Arcs
    # ------------------------------------------------------------------------

    def judged_tables(self, timing_type):
        if timing_type in CLOCK_TREE_TYPES or timing_type in DELAY_TYPES:
            return DELAY_TABLES
        return CONSTRAINT_TABLES

    def compare_arcs(self):
        reference, model = self.reference, self.model
        clocks = sorted(name for name, port in reference.ports.items() if port["clock"])
        if not clocks:
            self.fault("reference", None, None, None, "no clock pin")
        for clock in clocks:
            self.insertion[clock] = None
            for timing_type in CLOCK_TREE_TYPES:
                if (clock, "-", timing_type) not in reference.arcs:
                    self.fault(clock, "-", timing_type, None, "clock insertion missing from the reference")

        for key in sorted(set(reference.arcs) | set(model.arcs)):
            pin, related, label = key
            if key not in model.arcs:
                self.fault(pin, related, label, None, "arc missing from the model")
                continue
            if key not in reference.arcs:
                self.fault(pin, related, label, None, "arc not in the reference")
                continue
            self.arcs += 1
            timing_type = reference.arcs[key]["type"]
            for kind in self.judged_tables(timing_type):
                old = reference.arcs[key]["tables"].get(kind)
                new = model.arcs[key]["tables"].get(kind)
                if old is None and new is None:
                    continue
                if new is None:
                    self.fault(pin, related, label, kind, "table missing from the model")
                elif old is None:
                    self.fault(pin, related, label, kind, "table not in the reference")
                else:
                    resampled = self.same_indices(key, old, new)
                    if resampled is not None:
                        self.compare_table(key, timing_type, resampled, new)

    def same_indices(self, key, old, new):
        """Resamples the reference table at the model's index points.

        A rebuilt layout moves the points that come from its own pins (the
        first load is the pin's capacitance, the last slew its limit), so
        the reference is read at the new points. A point more than a tenth
        of the reference's span outside it is not compared.
        """
        pin, related, label = key
        if old.variables != new.variables:
            self.fault(pin, related, label, old.kind, f"variables {','.join(new.variables)}, "
                       f"reference {','.join(old.variables)} (model line {new.line})")
            return None
        for number, (before, after) in enumerate(zip(old.indices, new.indices), 1):
            span = before[-1] - before[0] if len(before) > 1 else 0.0
            for point, value in enumerate(after, 1):
                if value < before[0] - 0.1 * span - 1e-9 or value > before[-1] + 0.1 * span + 1e-9:
                    self.fault(pin, related, label, old.kind, f"index_{number} point {point} is {value:g}, "
                               f"outside the reference's {before[0]:g} to {before[-1]:g} "
                               f"(model line {new.line}); not compared")
                    return None
        if len(old.indices) == 0:
            return old.values
        if len(old.indices) == 1:
            return [[interpolate(old.indices[0], old.values[0], x) for x in new.indices[0]]]
        columns = [[interpolate(old.indices[1], row, y) for y in new.indices[1]] for row in old.values]
        return [[interpolate(old.indices[0], [row[j] for row in columns], x) for j in range(len(new.indices[1]))]
                for x in new.indices[0]]

    def compare_table(self, key, timing_type, reference, new):
        pin, related, label = key

        # A clock's own limits hold against its period, not the release,
        # unless they are judged by their change as constraints are.
        if timing_type in CLOCK_LIMIT_TYPES and not self.clock_change:
            period = self.periods.get(pin)
            if period is None:
                self.fault(pin, related, label, new.kind, "no period given for this clock")
                return
            bound = period if timing_type == "minimum_period" else period / 2
            largest = max(max(row) for row in new.values)
            change = max(after - before for row_before, row_after in zip(reference, new.values)
                         for before, after in zip(row_before, row_after))
            known = self.clock_limits.get((pin, timing_type))
            if known is None or change > known:
                self.clock_limits[(pin, timing_type)] = change
            if largest > bound:
                self.fault(pin, related, label, new.kind, f"{largest:.1f} ps exceeds the period's "
                           f"{bound:.1f} ps", largest - bound)
            return

        # Signed change for each entry, and how much worse it is
        if timing_type in CLOCK_TREE_TYPES:
            direction = 0
        elif timing_type in DELAY_TYPES:
            direction = 1 if self.corner == "SS" else -1
        else:
            direction = 1
        worst = None
        for i, (row_before, row_after) in enumerate(zip(reference, new.values), 1):
            for j, (before, after) in enumerate(zip(row_before, row_after), 1):
                change = round(after - before, 6)
                worse = abs(change) if direction == 0 else direction * change
                entry = f"({i},{j})" if len(new.indices) == 2 else f"({j})"
                if worst is None or worse > worst[0]:
                    worst = (worse, change, entry)
        worse, change, entry = worst

        if direction == 0:
            known = self.insertion.get(pin)
            if known is None or abs(change) > abs(known):
                self.insertion[pin] = change
        elif self.worst is None or worse > self.worst[0]:
            self.worst = (worse, change, f"{pin} {related} {label} {new.kind}")
        # An arc with a limit of its own is listed where it moves past the
        # common one.
        limit = self.limit
        for pattern, clock, kind, value in self.arc_limits:
            if fnmatch.fnmatchcase(pin, pattern) and related == clock and timing_type == kind:
                limit = value
        if worse > limit:
            self.fault(pin, related, label, new.kind, f"worse by {shown(worse, limit)} ps "
                       f"at entry {entry}", worse)
        elif worse > self.limit:
            self.allowed.append(f"ALLOW {self.corner} {pin} {related} {label} {new.kind}: "
                                f"worse by {worse:.1f} ps at entry {entry}, within {limit:g} ps")


def interpolate(points, values, x):
    """Linear in each interval, and beyond the ends along the last one."""
    if len(points) == 1:
        return values[0]
    k = 1
    while k < len(points) - 1 and x > points[k]:
        k += 1
    x0, x1 = points[k - 1], points[k]
    return values[k - 1] + (values[k] - values[k - 1]) * (x - x0) / (x1 - x0)


def shown(value, limit):
    text = f"{value:.1f}"
    return text if float(text) > limit else f"{value:.3f}"


def signed(value):
    return f"{round(value, 6) or 0.0:+.1f}"


# ============================================================================
# Arcs against the reference, without a verdict
# ============================================================================

PORT_GROUPS = (
    ("tones",      ("s_tone_*",)),
    ("re-encoded", ("s_reenc_*",)),
    ("equalizer",  ("m_eq_*",)),
    ("APB",        ("apb_*",)),
    ("scan",       ("scan_*",)),
    ("reset",      ("rst_n", "presetn")),
    ("clocks",     ("clk", "pclk")),
)
GROUP_NAMES = [name for name, _ in PORT_GROUPS] + ["other"]

TABLE_ORDER = DELAY_TABLES + CONSTRAINT_TABLES
ARC_ORDER   = ("setup_rising", "hold_rising", "rising_edge", "rising_edge(early)", "min_clock_tree_path",
               "max_clock_tree_path", "minimum_period", "min_pulse_width")


def port_group(pin):
    for name, patterns in PORT_GROUPS:
        if any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns):
            return name
    return "other"


class Report(Comparison):
    """Every compared table at its entry of largest change, judged by none."""

    def __init__(self, corner, reference, model):
        super().__init__(corner, reference, model, float("inf"), {})
        self.rows = []
        self.notes = []
        self.outside = False
        self.extrapolated = False

    def fault(self, pin, related, label, table, message, worse=None):
        subject = " ".join(field for field in (pin, related, label, table) if field is not None)
        self.notes.append(f"{subject}: {message}")

    def same_indices(self, key, old, new):
        # The reference is read at the model's points even beyond its own
        # range, along its last interval, and such rows are marked.
        pin, related, label = key
        if old.variables != new.variables:
            self.fault(pin, related, label, old.kind, f"variables {','.join(new.variables)}, "
                       f"reference {','.join(old.variables)}; not compared")
            return None
        self.outside = any(value < before[0] - 1e-9 or value > before[-1] + 1e-9
                           for before, after in zip(old.indices, new.indices) for value in after)
        if len(old.indices) == 0:
            return old.values
        if len(old.indices) == 1:
            return [[interpolate(old.indices[0], old.values[0], x) for x in new.indices[0]]]
        columns = [[interpolate(old.indices[1], row, y) for y in new.indices[1]] for row in old.values]
        return [[interpolate(old.indices[0], [row[j] for row in columns], x) for j in range(len(new.indices[1]))]
                for x in new.indices[0]]

    def compare_table(self, key, timing_type, reference, new):
        largest = None
        for i, (row_before, row_after) in enumerate(zip(reference, new.values), 1):
            for j, (before, after) in enumerate(zip(row_before, row_after), 1):
                change = after - before
                if largest is None or abs(change) > abs(largest[2]):
                    entry = f"({i},{j})" if len(new.indices) == 2 else f"({j})"
                    largest = (before, after, change, entry)
        self.extrapolated = self.extrapolated or self.outside
        self.rows.append(key + (new.kind,) + largest + (self.outside,))

    def write(self, reference_path, model_path):
        rows = sorted(self.rows, key=lambda row: (pin_order(row[0]), row[1], arc_order(row[2]),
                                                  TABLE_ORDER.index(row[3])))
        print(f"Arcs of {model_path} against {reference_path}, {self.corner}")
        print("Each table at its entry of largest change, in ps; change is model less reference.")
        print()
        print(f"{'Pin':<20} {'Related':<8} {'Arc':<20} {'Table':<16} {'Entry':<8} "
              f"{'Reference':>10} {'Model':>10} {'Change':>8}")
        for pin, related, label, table, before, after, change, entry, outside in rows:
            entry += "*" if outside else ""
            print(f"{pin:<20} {related:<8} {label:<20} {table:<16} {entry:<8} "
                  f"{before:>10.1f} {after:>10.1f} {change_text(change):>8}")
        if self.extrapolated:
            print()
            print("* a point of the model's index lies outside the reference's; the reference is extrapolated")
        if self.notes:
            print()
            print("Not compared")
            for note in self.notes:
                print(f"  {note}")

        # Lowest and highest change by port group and arc type
        slots = {}
        for pin, related, label, table, before, after, change, entry, outside in rows:
            slot = slots.setdefault((port_group(pin), label), {"arcs": set(), "low": None, "high": None})
            slot["arcs"].add((pin, related))
            where = f"{pin} {related} {table} {entry}"
            if slot["low"] is None or change < slot["low"][0]:
                slot["low"] = (change, where)
            if slot["high"] is None or change > slot["high"][0]:
                slot["high"] = (change, where)
        print()
        print(f"Largest change by port group and arc type, {self.corner}, ps")
        print()
        print(f"{'Group':<12} {'Arc':<20} {'Arcs':>5} {'Lowest':>8} {'Highest':>8}  Largest at")
        for group, label in sorted(slots, key=lambda key: (GROUP_NAMES.index(key[0]), arc_order(key[1]))):
            slot = slots[(group, label)]
            low, high = slot["low"], slot["high"]
            largest = low if abs(low[0]) > abs(high[0]) else high
            print(f"{group:<12} {label:<20} {len(slot['arcs']):>5} {change_text(low[0]):>8} {change_text(high[0]):>8}  "
                  f"{largest[1]}")
        print()
        print(f"Report {self.corner}: {len(self.reference.ports)} ports, {self.arcs} arcs, "
              f"{len(self.rows)} tables, {len(self.notes)} not compared")


def pin_order(pin):
    group = GROUP_NAMES.index(port_group(pin))
    match = re.fullmatch(r"(.*)\[(\d+)\]", pin)
    return (group, match.group(1), int(match.group(2))) if match else (group, pin, -1)


def change_text(value):
    return "0.0" if abs(value) < 0.05 else f"{value:+.1f}"


def arc_order(label):
    return (ARC_ORDER.index(label), "") if label in ARC_ORDER else (len(ARC_ORDER), label)


# ============================================================================
# Report
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Compare a timing model with a release's, port by port.")
    parser.add_argument("--corner", required=True, choices=("SS", "FF"))
    parser.add_argument("--reference", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--limit", type=float, default=5.0, help="ps")
    parser.add_argument("--period", action="append", default=[], metavar="CLOCK=PS",
                        help="a clock's period, for its minimum period and pulse width")
    parser.add_argument("--clock-limits", choices=("period", "change"), default="period",
                        help="judge a clock's minimum period and pulse width against its period, "
                             "or by their change like a constraint")
    parser.add_argument("--arc-limit", action="append", default=[], metavar="PINS:CLOCK:TYPE=PS",
                        help="a limit of its own for the arcs of the pins (a glob) to the clock of that timing type")
    parser.add_argument("--report", action="store_true",
                        help="list every compared arc with its change and the largest change by port group, "
                             "judging nothing; only a file that cannot be read fails")
    options = parser.parse_args()
    if not options.limit > 0:
        parser.error("--limit must be above 0 ps")
    arc_limits = []
    for text in options.arc_limit:
        match = re.fullmatch(r"([^:]+):([^:]+):(\w+)=([0-9.]+)", text)
        if not match:
            parser.error(f"--arc-limit {text} is not PINS:CLOCK:TYPE=PS")
        arc_limits.append((match.group(1), match.group(2), match.group(3), float(match.group(4))))
    periods = {}
    for text in options.period:
        clock, _, value = text.partition("=")
        try:
            periods[clock] = float(value)
        except ValueError:
            parser.error(f"--period {text} is not CLOCK=PS")

    # Both files read in full
    models = {}
    for role, path in (("reference", options.reference), ("model", options.model)):
        try:
            models[role] = Model(path)
        except (OSError, UnicodeDecodeError, LibertyError, IndexError, KeyError, ValueError) as error:
            print(f"FAIL  {options.corner} {role} {path}: {error}")
            title = "Report" if options.report else "Interface"
            print(f"{title} {options.corner}: {role} {path} cannot be read: FAIL")
            return 1

    if options.report:
        report = Report(options.corner, models["reference"], models["model"])
        report.run()
        report.write(options.reference, options.model)
        return 0

    comparison = Comparison(options.corner, models["reference"], models["model"], options.limit, periods,
                            arc_limits, options.clock_limits == "change")
    faults = sorted(comparison.run(), key=lambda fault: -fault[0])
    for line in comparison.allowed:
        print(line)
    for _, line in faults[:SHOWN_FAULTS]:
        print(line)
    if len(faults) > SHOWN_FAULTS:
        print(f"... and {len(faults) - SHOWN_FAULTS} more faults")

    # Summary
    parts = [f"{len(models['reference'].ports)} ports", f"{comparison.arcs} arcs"]
    if comparison.worst is None:
        parts.append("no delay or constraint arc compared")
    else:
        parts.append(f"worst change {signed(comparison.worst[0])} ps ({comparison.worst[2]})")
    for clock, change in comparison.insertion.items():
        parts.append(f"{clock} insertion " + ("not compared" if change is None else f"{signed(change)} ps"))
    for (clock, timing_type), change in sorted(comparison.clock_limits.items()):
        if timing_type == "minimum_period":
            parts.append(f"{clock} minimum period {signed(change)} ps")
    passed = not faults and comparison.worst is not None \
        and all(change is not None for change in comparison.insertion.values())
    verdict = "PASS"
    if not passed:
        verdict = f"FAIL ({len(faults)} fault{'' if len(faults) == 1 else 's'})" if faults else "FAIL"
    print(f"Interface {options.corner}: {', '.join(parts)}: {verdict}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
