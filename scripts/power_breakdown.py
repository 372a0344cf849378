#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py  Workload power by unit, clock gate and tree
# ============================================================================

import argparse
import collections
import re
import sys

CLOCK_PORTS = ("clk", "pclk")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out"}


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_netlist(path):
    text = open(path).read()
    cells = {}
    drivers = {}
    loads = collections.defaultdict(list)
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\")
        pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS or (pin.startswith("rd_out") and master.startswith("fakeram")):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    if not cells:
        fail(f"no cells read from {path}")
    return cells, drivers, loads


def read_instances(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:3] != ["instance", "cell", "internal_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            power[fields[0]] = (fields[1], *map(float, fields[2:]))
    if not power:
        fail(f"no instances in {path}")
    return power


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    # The table of values comes first, then the loop that applies it.
    for number, line in enumerate(open(path), 1):
        match = pattern.match(line.strip())
        if not match:
            if line.startswith("foreach ") and activity:
                break
            fail(f"{path}:{number}: line not understood")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

def is_register(master):
    return master.startswith(("DFF", "SDF", "ASYNC_DFF"))


def is_clock_buffer(master):
    return master.startswith(("BUF", "INV", "CKINV"))


def trace_clocks(cells, drivers, loads):
    """Walks each clock port's net through buffers and gates."""
    tree_buffers = {}      # buffer -> owning gate, or None for the shared tree
    gates = {}             # gate -> {"registers": [...], "buffers": [...]}
    ungated_registers = []
    sram_pins = []
    for port in CLOCK_PORTS:
        stack = [(port, None)]
        while stack:
            net, gate = stack.pop()
            for name, pin in loads.get(net, []):
                master = cells[name][0]
                if master.startswith("ICG") and pin == "CLK":
                    gates.setdefault(name, {"registers": [], "buffers": [], "clock": port})
                    stack.append((cells[name][1]["GCLK"], name))
                elif is_clock_buffer(master):
                    tree_buffers[name] = gate
                    if gate:
                        gates[gate]["buffers"].append(name)
                    stack.append((cells[name][1]["Y"], gate))
                elif is_register(master) and pin == "CLK":
                    if gate:
                        gates[gate]["registers"].append(name)
                    else:
                        ungated_registers.append(name)
                elif master.startswith("fakeram"):
                    sram_pins.append(name)
    return tree_buffers, gates, ungated_registers, sram_pins


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

def unit_of_name(name):
    if "." not in name:
        return None
    head = name.split(".")[0]
    return head


def owner_unit(name, cells, loads, depth=6):
    """A cell that the flow added belongs to the unit of what it drives."""
    unit = unit_of_name(name)
    if unit:
        return unit
    frontier = [name]
    for _ in range(depth):
        following = []
        for cell in frontier:
            master, pins = cells[cell]
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS:
                    continue
                for load, _ in loads.get(net, []):
                    unit = unit_of_name(load)
                    if unit:
                        return unit
                    following.append(load)
        frontier = following[:50]
        if not frontier:
            break
    return "top level"


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def milliwatts(value):
    return f"{1e3 * value:8.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    options = parser.parse_args()

    cells, drivers, loads = read_netlist(options.netlist)
    power = read_instances(options.instances)
    activity = read_activity(options.activity)
    tree_buffers, gates, ungated, sram_pins = trace_clocks(cells, drivers, loads)

    missing = [name for name in cells if name not in power]
    if missing:
        fail(f"{len(missing)} netlist cells have no power, first {missing[0]}")

    def total(name):
        return power[name][4]

    # Parts by unit
    parts = collections.defaultdict(lambda: collections.Counter())
    sram_power = 0.0
    for name, (master, pins) in cells.items():
        if master.startswith("fakeram"):
            sram_power += total(name)
            continue
        if master.startswith("ICG") or name in tree_buffers:
            continue
        unit = owner_unit(name, cells, loads)
        kind = "registers" if is_register(master) else "logic"
        parts[unit][kind] += total(name)
        parts[unit]["cells"] += 1
        if kind == "registers":
            parts[unit]["register count"] += 1
    for gate, group in gates.items():
        unit = owner_unit(group["registers"][0], cells, loads) if group["registers"] else owner_unit(gate, cells, loads)
        group["unit"] = unit
        group["power"] = total(gate) + sum(total(buffer) for buffer in group["buffers"])
        group["register power"] = sum(total(register) for register in group["registers"])
        clock_density = activity.get(f"{gate}.CLK", (0.0, 0.0))[0]
        gated_density = activity.get(f"{gate}.GCLK", (None, None))[0]
        if not clock_density or gated_density is None:
            fail(f"no activity on the pins of clock gate {gate}")
        group["enabled"] = gated_density / clock_density
        # Cycles in which a register of the group changes, at least: its
        # output's transitions per clock edge of the ungated clock.
        group["changing"] = max([activity.get(f"{register}.QN", (0.0, 0.0))[0] / (clock_density / 2)
                                 for register in group["registers"]] or [0.0])
        parts[unit]["gates"] += group["power"]
        parts[unit]["cells"] += 1 + len(group["buffers"])
    shared = [name for name, gate in tree_buffers.items() if gate is None]
    sram_buffers = [name for name in shared if name.startswith("clkbuf_sram")]
    trunk = [name for name in shared if name not in sram_buffers]

    cell_power = sum(total(name) for name, (master, _) in cells.items() if not master.startswith("fakeram"))
    print(f"Standard cells {1e3 * cell_power:.3f} mW, SRAM instances {1e3 * sram_power:.3f} mW (Liberty views)")
    print()

    print("Table 1  Standard-cell power by unit (mW)")
    print(f"{'unit':24s} {'cells':>7s} {'regs':>6s} {'logic':>8s} {'regs':>8s} {'gates':>8s} {'total':>8s}")
    for unit, part in sorted(parts.items(), key=lambda item: -sum(item[1][k] for k in ("logic", "registers", "gates"))):
        unit_total = part["logic"] + part["registers"] + part["gates"]
        print(f"{unit:24s} {part['cells']:7d} {part['register count']:6d} {milliwatts(part['logic'])} "
              f"{milliwatts(part['registers'])} {milliwatts(part['gates'])} {milliwatts(unit_total)}")
    trunk_power = sum(total(name) for name in trunk)
    print(f"{'shared clock tree':24s} {len(trunk):7d} {'':6s} {'':8s} {'':8s} {milliwatts(trunk_power)} {milliwatts(trunk_power)}")
    sram_buffer_power = sum(total(name) for name in sram_buffers)
    print(f"{'SRAM clock buffers':24s} {len(sram_buffers):7d} {'':6s} {'':8s} {'':8s} {milliwatts(sram_buffer_power)} {milliwatts(sram_buffer_power)}")
    print()

    registers = sum(len(group["registers"]) for group in gates.values())
    print("Table 2  Clock tree by what it drives")
    gate_cells = sum(total(gate) for gate in gates)
    group_buffers = sum(total(buffer) for group in gates.values() for buffer in group["buffers"])
    buffer_count = sum(len(group["buffers"]) for group in gates.values())
    print(f"shared tree from the ports: {len(trunk)} buffers, {1e3 * trunk_power:.3f} mW")
    print(f"clock gates: {len(gates)} cells, {1e3 * gate_cells:.3f} mW")
    print(f"buffers behind the gates: {buffer_count}, {1e3 * group_buffers:.3f} mW")
    print(f"SRAM clock pins: {len(sram_pins)}, through {len(sram_buffers)} buffers, {1e3 * sram_buffer_power:.3f} mW")
    print(f"registers behind a gate: {registers}, ungated: {len(ungated)}, "
          f"share gated {100.0 * registers / (registers + len(ungated)):.1f}%")
    gated_register_power = sum(group["register power"] for group in gates.values())
    ungated_power = sum(total(name) for name in ungated)
    print(f"register power: gated {1e3 * gated_register_power:.3f} mW, ungated {1e3 * ungated_power:.3f} mW")
    print()

    print("Table 3  Clock gates by the share of workload cycles that they pass")
    bins = [(0.0, 0.05), (0.05, 0.25), (0.25, 0.5), (0.5, 0.75), (0.75, 0.95), (0.95, 1.01)]
    print(f"{'cycles enabled':16s} {'gates':>6s} {'regs':>6s} {'gate+buf mW':>12s} {'regs mW':>9s}")
    for low, high in bins:
        chosen = [group for group in gates.values() if low <= group["enabled"] < high]
        print(f"{100 * low:5.0f}% to {min(100, 100 * high):4.0f}% {len(chosen):6d} "
              f"{sum(len(group['registers']) for group in chosen):6d} "
              f"{1e3 * sum(group['power'] for group in chosen):12.3f} "
              f"{1e3 * sum(group['register power'] for group in chosen):9.3f}")
    print()

    print("Table 4  Gates by unit: registers, mean share of cycles enabled, power (mW)")
    by_unit = collections.defaultdict(list)
    for group in gates.values():
        by_unit[group["unit"]].append(group)
    for unit, chosen in sorted(by_unit.items(), key=lambda item: -len(item[1])):
        count = sum(len(group["registers"]) for group in chosen)
        weighted = sum(group["enabled"] * len(group["registers"]) for group in chosen) / max(1, count)
        print(f"{unit:24s} gates {len(chosen):5d} regs {count:6d} enabled {100 * weighted:5.1f}% "
              f"gates+buffers {1e3 * sum(g['power'] for g in chosen):7.3f} regs {1e3 * sum(g['register power'] for g in chosen):7.3f}")
    print()

    idle = [group for group in gates.values() if group["enabled"] > 0.5 and group["changing"] < 0.1]
    print(f"Gates enabled in over half the cycles whose registers change in under a tenth: {len(idle)}, "
          f"{sum(len(group['registers']) for group in idle)} registers, "
          f"{1e3 * sum(group['power'] + group['register power'] for group in idle):.3f} mW with their registers")
    for unit, count in collections.Counter(group["unit"] for group in idle).most_common(8):
        print(f"  {unit:24s} {count:5d} gates")
    print()

    print("Table 5  The ten gates of most power")
    for gate, group in sorted(gates.items(), key=lambda item: -(item[1]["power"] + item[1]["register power"]))[:10]:
        print(f"{gate:44s} regs {len(group['registers']):5d} buffers {len(group['buffers']):3d} "
              f"enabled {100 * group['enabled']:5.1f}% changing {100 * group['changing']:5.1f}% gate+buffers {1e3 * group['power']:.3f} regs {1e3 * group['register power']:.3f}")


if __name__ == "__main__":
    main()
