#!/usr/bin/env python3
# ============================================================================
# eco1_patch.py  Writes the ECO 1 netlist patch for the routed database
# ============================================================================
"""Finds the points that ECO 1 changes in the start netlist by name and by
logic function, and writes them as layout commands. Usage:

    eco1_patch.py START.v START.def LIBERTY... -o PATCH.tcl
"""

import argparse
import collections
import gzip
import itertools
import re
import sys

# ----------------------------------------------------------------------------
# Netlist and placement
# ----------------------------------------------------------------------------

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip().lstrip("\\").strip()
                for pin, net in re.findall(r"\.(\w+)\((\\\S+ |[^()]*?)\)", body)}
        cells[name.lstrip("\\").strip()] = (master, pins)
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS or pin.startswith("rd_out"):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return cells, drivers, loads


def read_places(path):
    places = {}
    in_components = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return places


# ----------------------------------------------------------------------------
# Cell functions from Liberty
# ----------------------------------------------------------------------------

def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        starts = list(re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text))
        for cell, after in itertools.zip_longest(starts, starts[1:]):
            body = text[cell.end(): after.start() if after else len(text)]
            if re.search(r"\b(ff|latch|clock_gating_integrated_cell)\b", body):
                continue
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                head = body[pin.end(): pin.end() + 300]
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", head)
                if function:
                    expression = function.group(1).replace("!", " not ").replace("*", " and ")
                    expression = expression.replace("+", " or ").replace("^", " != ").strip()
                    functions.setdefault(cell.group(1), {})[pin.group(1)] = compile(expression, cell.group(1), "eval")
    return functions


class Logic:
    def __init__(self, cells, drivers, functions):
        self.cells, self.drivers, self.functions = cells, drivers, functions

    def value(self, net, inputs, cache):
        if net in inputs:
            return inputs[net]
        if net not in cache:
            name, pin = self.drivers[net]
            master, pins = self.cells[name]
            local = {other: self.value(other_net, inputs, cache)
                     for other, other_net in pins.items() if other != pin and other_net}
            cache[net] = bool(eval(self.functions[master][pin], {}, local))
        return cache[net]

    def support(self, net, stops, seen):
        if net in seen:
            return seen[net]
        seen[net] = {net}
        if net in stops or net not in self.drivers:
            return seen[net]
        name, pin = self.drivers[net]
        master, pins = self.cells[name]
        if master not in self.functions or pin not in self.functions[master]:
            return seen[net]
        found = set()
        for other, other_net in pins.items():
            if other != pin and other_net:
                found |= self.support(other_net, stops, seen)
        seen[net] = found
        return found


def fail(message):
    sys.exit(f"eco1_patch: {message}")


def one(items, what):
    if len(items) != 1:
        fail(f"{len(items)} matches for {what}, expected one")
    return items[0]


def register(cells, pattern):
    return one([name for name in cells if re.fullmatch(pattern, name)], pattern)


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    cells, drivers, loads = read_netlist(args.netlist)
    places = read_places(args.def_file)
    logic = Logic(cells, drivers, read_functions(args.liberty))
    lines = []
    counts = collections.Counter()

    # A new net takes its driver's name with _net, as a netlist reader
    # refuses a cell and a net of one name.
    def net_name(net):
        return f"{net}_net" if net.startswith("eco1_") else net

    def cell(name, master, near, pins):
        counts[master] += 1
        pin_list = " ".join(f"{pin} {{{net_name(net)}}}" for pin, net in pins.items())
        near_list = " ".join(f"{{{inst}}}" for inst in near)
        lines.append(f"eco_cell {name} {master} {{{near_list}}} {{{pin_list}}}")

    def move(inst, pin, net):
        lines.append(f"eco_move_pin {{{inst}}} {pin} {net_name(net)}")

    def qn(name):
        return cells[name][1]["QN"]

    # Words 13 and 14 answer
    lines.append("\n# Words 13 and 14 answer: the unmapped decode keeps word 15 and words 28 to 31")
    slave_registers = [name for name in cells if re.match(
        r"u_apb_regs\.u_apb_slave\.(state\[\d\]|apb_pready|apb_pslverr|request)\$", name)]
    if len(slave_registers) != 5:
        fail(f"found {len(slave_registers)} transfer registers of the APB slave, expected 5")
    address = [f"apb_paddr[{bit}]" for bit in range(12)]
    cone = set()
    stack = [cells[name][1]["D"] for name in slave_registers]
    while stack:
        net = stack.pop()
        if net in cone or net not in drivers:
            continue
        cone.add(net)
        master, pins = cells[drivers[net][0]]
        if not re.match(r"(SDFH|DFFH|ICG)", master):
            stack.extend(other for pin, other in pins.items() if pin != drivers[net][1])

    def address_function(net):
        seen = {}
        if not logic.support(net, set(address), seen) <= set(address):
            return None
        return tuple(logic.value(net, {address[bit]: bool((word >> bit) & 1) for bit in range(12)}, {})
                     for word in range(4096))

    def bits_or(bits):
        return tuple(any((word >> bit) & 1 for bit in bits) for word in range(4096))

    functions = {net: address_function(net) for net in cone}
    decode = one([net for net, table in functions.items() if table == bits_or([2, 3, 6])],
                 "the decode paddr[6] | paddr[3] | paddr[2]")
    if len(loads[decode]) != 1:
        fail(f"the decode net {decode} has {len(loads[decode])} loads, expected one")
    # The new term takes the decode's own inputs, so the port paths keep
    # their hold buffers.
    decode_driver, decode_output = drivers[decode]
    bit_nets = {}
    for pin, net in cells[decode_driver][1].items():
        if pin != decode_output:
            bit = [bit for bit in (2, 3, 6) if address_function(net) == bits_or([bit])]
            bit_nets[one(bit, f"the address bit on {decode_driver}/{pin}")] = net
    if sorted(bit_nets) != [2, 3, 6]:
        fail(f"the decode {decode_driver} does not take apb_paddr[2], [3] and [6] alone")
    decode_load, decode_pin = loads[decode][0]

    # The new decode takes the place of the released OR at the same depth,
    # which keeps the APB setup arcs within their limit. That OR stays in
    # place with no load, as the patch removes no cell.
    cell("eco1_word15", "AO21x1_ASAP7_75t_L", [decode_driver],
         {"A1": bit_nets[2], "A2": bit_nets[3], "B": bit_nets[6], "Y": "eco1_word15"})
    move(decode_load, decode_pin, "eco1_word15")

    # Read words 13 and 14
    lines.append("\n# Read words 13 (GAIN0) and 14 (GAIN1)")
    index = [register(cells, rf"u_apb_regs\.access_index\[{bit}\]\$\S+") for bit in range(5)]
    index_n = [qn(name) for name in index]
    # Selects are active low, so that each bit's gate takes the gain
    # registers' QN beside them.
    cell("eco1_word13_low", "NOR3x1_ASAP7_75t_L", index[:1],
         {"A": index_n[3], "B": index_n[2], "C": index_n[0], "Y": "eco1_word13_low"})
    cell("eco1_word13", "NAND3x2_ASAP7_75t_L", index[:1],
         {"A": "eco1_word13_low", "B": index_n[4], "C": index_n[1], "Y": "eco1_word13"})
    cell("eco1_word14_low", "NOR3x1_ASAP7_75t_L", index[:1],
         {"A": index_n[3], "B": index_n[2], "C": index_n[1], "Y": "eco1_word14_low"})
    cell("eco1_word14", "NAND3x2_ASAP7_75t_L", index[:1],
         {"A": "eco1_word14_low", "B": index_n[4], "C": index_n[0], "Y": "eco1_word14"})

    gains = [register(cells, rf"u_pilot_solve\.gain\[{bit}\]\$\S+") for bit in range(64)]
    read_data = [register(cells, rf"u_apb_regs\.read_data\[{bit}\]\$\S+") for bit in range(32)]
    cell("eco1_word13_far", "BUFx4_ASAP7_75t_R", gains[:32], {"A": "eco1_word13", "Y": "eco1_word13_far"})
    cell("eco1_word14_far", "BUFx4_ASAP7_75t_R", gains[32:], {"A": "eco1_word14", "Y": "eco1_word14_far"})

    # The gain pair of each bit is chosen beside the solver, so one wire a
    # bit runs to the read register, which joins it to the released read mux.
    # A buffer drives that wire of about 150 um within the slew limit.
    for bit in range(32):
        pair = [gains[bit], gains[32 + bit]]
        cell(f"eco1_pair_{bit}", "OAI22x1_ASAP7_75t_R", pair,
             {"A1": "eco1_word13_far", "A2": qn(gains[bit]),
              "B1": "eco1_word14_far", "B2": qn(gains[32 + bit]), "Y": f"eco1_pair_{bit}"})
        cell(f"eco1_gain_{bit}", "BUFx4_ASAP7_75t_R", pair, {"A": f"eco1_pair_{bit}", "Y": f"eco1_gain_{bit}"})
        data = cells[read_data[bit]][1]["D"]
        cell(f"eco1_read_{bit}", "OR2x2_ASAP7_75t_L", [read_data[bit]],
             {"A": data, "B": f"eco1_gain_{bit}", "Y": f"eco1_read_{bit}"})
        move(read_data[bit], "D", f"eco1_read_{bit}")

    # Unity from reset, kept through a flush solve
    lines.append("\n# Gains: unity from the core reset, kept through a flush solve")
    reset_register = register(cells, r"u_hold_ctrl\.rst\$\S+")
    polarity = {qn(reset_register): 0}
    stack = [qn(reset_register)]
    while stack:
        net = stack.pop()
        for load, pin in loads[net]:
            master, pins = cells[load]
            if re.match(r"(BUF|HB|INV)", master) and pins["Y"] not in polarity:
                polarity[pins["Y"]] = polarity[net] ^ master.startswith("INV")
                stack.append(pins["Y"])

    def nearest(level, near):
        x = sum(places[name][0] for name in near) / len(near)
        y = sum(places[name][1] for name in near) / len(near)

        def distance(net):
            driver = drivers[net][0]
            return abs(places[driver][0] - x) + abs(places[driver][1] - y)
        return min((net for net, value in polarity.items() if value == level and net in drivers
                    and drivers[net][0] in places), key=distance)

    unity = {14, 46}
    groups = [gains[first:first + 16] for first in range(0, 64, 16)]
    for number, group in enumerate(groups):
        cell(f"eco1_reset_n_{number}", "BUFx4_ASAP7_75t_R", group,
             {"A": nearest(0, group), "Y": f"eco1_reset_n_{number}"})
    reset_high = nearest(1, gains)
    for number, group in enumerate(groups):
        for name in group:
            bit = gains.index(name)
            data = cells[name][1]["D"]
            if bit in unity:
                cell(f"eco1_unity_{bit}", "OR2x2_ASAP7_75t_L", [name],
                     {"A": data, "B": reset_high, "Y": f"eco1_unity_{bit}"})
                move(name, "D", f"eco1_unity_{bit}")
            else:
                cell(f"eco1_clear_{bit}", "AND2x2_ASAP7_75t_L", [name],
                     {"A": data, "B": f"eco1_reset_n_{number}", "Y": f"eco1_clear_{bit}"})
                move(name, "D", f"eco1_clear_{bit}")

    # The gains' clock gates load on the reset and skip a flush solve
    gates = set()
    for name in gains:
        net = cells[name][1]["CLK"]
        while net in drivers and not cells[drivers[net][0]][0].startswith("ICG"):
            net = cells[drivers[net][0]][1]["A"]
        if net not in drivers:
            fail(f"no clock gate found ahead of {name}")
        gates.add(drivers[net][0])
    enables = {cells[gate][1]["ENA"] for gate in gates}
    enable = one(sorted(enables), "the enable of the gain clock gates")
    other = [load for load, pin in loads[enable] if load not in gates]
    if other:
        fail(f"the gain enable {enable} also reaches {other}")
    flush = register(cells, r"u_pass_seq\.flush_pending\$\S+")
    gates = sorted(gates)
    cell("eco1_gain_enable", "AO21x2_ASAP7_75t_R", gates,
         {"A1": enable, "A2": qn(flush), "B": reset_high, "Y": "eco1_gain_enable"})
    for gate in gates:
        move(gate, "ENA", "eco1_gain_enable")

    with open(args.output, "w") as out:
        out.write("# ECO 1 netlist patch, generated by scripts/eco1_patch.py from the start netlist, do not edit\n")
        out.write("\n".join(lines) + "\n")
    summary = ", ".join(f"{count} {master}" for master, count in sorted(counts.items()))
    print(f"ECO 1 patch: {sum(counts.values())} cells ({summary})")


if __name__ == "__main__":
    main()
