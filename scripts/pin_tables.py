#!/usr/bin/env python3
# ============================================================================
# pin_tables.py  Pin map tables of the integration notes from the LEF
# ============================================================================

import re
import sys
import textwrap

BEGIN = ".. The pin tables below are generated"
END = ".. End of the generated pin tables."


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

def read_lef(path, top):
    width = height = None
    pins = {}
    pin = None
    in_macro = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[:2] == ["MACRO", top]:
            in_macro = True
        elif not in_macro:
            continue
        elif words[0] == "SIZE":
            width, height = float(words[1]), float(words[3])
        elif words[0] == "PIN":
            pin = {"name": words[1], "use": "SIGNAL", "rects": []}
        elif pin and words[0] == "USE":
            pin["use"] = words[1]
        elif pin and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            pin["rects"].append((layer, *map(float, words[1:5])))
        elif pin and words[:2] == ["END", pin["name"]]:
            pins[pin["name"]] = pin
            pin = None
        elif words[:2] == ["END", top]:
            break
    if width is None or not pins:
        fail(f"{path} has no macro {top} with pins")
    return width, height, pins


def edge_of(rect, width, height):
    layer, x0, y0, x1, y1 = rect
    if x0 <= 0:
        return "west", (y0 + y1) / 2
    if x1 >= width:
        return "east", (y0 + y1) / 2
    if y0 <= 0:
        return "south", (x0 + x1) / 2
    if y1 >= height:
        return "north", (x0 + x1) / 2
    return None, None


# ----------------------------------------------------------------------------
# Rows of pins
# ----------------------------------------------------------------------------

def split_name(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def even(positions):
    steps = [b - a for a, b in zip(positions, positions[1:])]
    return all(abs(step - steps[0]) < 0.0015 for step in steps)


def series_length(pins, start, stride):
    """Pins from start that continue stride interleaved series, each bit one above the last."""
    heads = [split_name(pins[start + k]["name"]) for k in range(stride)]
    if any(bit is None for _, bit in heads):
        return 0
    count = 0
    while start + count < len(pins):
        bus, bit = split_name(pins[start + count]["name"])
        head_bus, head_bit = heads[count % stride]
        if bus != head_bus or bit != head_bit + count // stride:
            break
        if pins[start + count]["layer"] != pins[start]["layer"]:
            break
        if not even([pin["along"] for pin in pins[start:start + count + 1]]):
            break
        count += 1
    return count - count % stride


def series_text(pins, stride):
    parts = []
    for k in range(stride):
        first_bus, first_bit = split_name(pins[k]["name"])
        _, last_bit = split_name(pins[len(pins) - stride + k]["name"])
        prefix = first_bus if k == 0 or first_bus != split_name(pins[0]["name"])[0] else ""
        parts.append(f"{prefix}[{first_bit}] to [{last_bit}]")
    if stride == 1:
        return parts[0]
    return " with ".join(parts) + ", alternating"


def rows_of(pins):
    rows = []
    index = 0
    while index < len(pins):
        for stride, least in ((2, 4), (1, 3)):
            count = series_length(pins, index, stride) if index + stride <= len(pins) else 0
            if count >= least:
                break
        else:
            stride, count = 1, 1
        run = pins[index:index + count]
        name = run[0]["name"] if count == 1 else series_text(run, stride)
        pitch = (run[-1]["along"] - run[0]["along"]) / (count - 1) if count > 1 else None
        rows.append((index + 1, name, count, run[0]["along"], run[-1]["along"], pitch, run[0]["layer"]))
        index += count
    return rows


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def paragraph(text):
    return textwrap.fill(text, 78)


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def pin_section(width, height, pins, source):
    edges = {"west": [], "south": [], "north": [], "east": []}
    supplies = {}
    for pin in pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            supplies[pin["name"]] = pin
            continue
        placed = [(edge_of(rect, width, height), rect) for rect in pin["rects"]]
        placed = [(edge, along, rect) for (edge, along), rect in placed if edge]
        if len(placed) != 1:
            fail(f"pin {pin['name']} has {len(placed)} shapes on the die edge, not one")
        edge, along, rect = placed[0]
        layer, x0, y0, x1, y1 = rect
        size = (round(y1 - y0, 3), round(x1 - x0, 3)) if edge in ("west", "east") else \
            (round(x1 - x0, 3), round(y1 - y0, 3))
        edges[edge].append(dict(pin, along=along, layer=layer, size=size))

    lines = [BEGIN + " by scripts/pin_tables.py", f"   from {source}; do not edit.", ""]
    lines += [paragraph(f"The abstract is {width:g} um wide and {height:g} um high, with its origin at the "
                        f"south-west corner."), ""]
    orders = {"west": "south to north", "south": "west to east", "north": "west to east", "east": "south to north"}
    signal_count = 0
    for edge, edge_pins in edges.items():
        edge_pins.sort(key=lambda pin: pin["along"])
        signal_count += len(edge_pins)
        if not edge_pins:
            lines += [f"The {edge} edge has no signal pins.", ""]
            continue
        shapes = {(pin["layer"], pin["size"]) for pin in edge_pins}
        if len(shapes) == 1:
            layer, (along, across) = shapes.pop()
            shape = f" Each is a {along:g} by {across:g} um shape on {layer}, along and across the edge."
        else:
            shape = ""
        coordinate = "y" if edge in ("west", "east") else "x"
        lines += [paragraph(f"The {edge} edge holds {len(edge_pins)} pins, listed in the following table from "
                            f"{orders[edge]} by their centres.{shape}"), ""]
        rows = [(first, name, count, f"{start:.3f}", f"{end:.3f}", f"{pitch:.3f}" if pitch else "",
                 layer) for first, name, count, start, end, pitch, layer in rows_of(edge_pins)]
        lines += rst_table(["First", "Pins", "Count", f"{coordinate} first um", f"{coordinate} last um",
                            "Pitch um", "Layer"], rows)
        lines.append("")

    lines += [paragraph("The supply pins are the M9 straps, which run the full height of the die. They are "
                        "listed in the following table."), ""]
    rows = []
    for name in sorted(supplies):
        straps = sorted({(x0, x1) for layer, x0, y0, x1, y1 in supplies[name]["rects"]
                         if layer == "M9" and y0 <= 0 and y1 >= height})
        if not straps:
            fail(f"supply pin {name} has no M9 strap across the die")
        centres = [(x0 + x1) / 2 for x0, x1 in straps]
        gaps = [b - a for a, b in zip(centres, centres[1:])]
        rows.append((name, "M9", len(straps), f"{straps[0][1] - straps[0][0]:.2f}", f"{centres[0]:.3f}",
                     f"{centres[-1]:.3f}", f"{min(gaps):.3f}" if gaps else "", f"{max(gaps):.3f}" if gaps else ""))
    lines += rst_table(["Pin", "Layer", "Straps", "Width um", "x first um", "x last um", "Least pitch um",
                        "Largest pitch um"], rows)
    lines += ["", END]
    return signal_count, lines


def main():
    if len(sys.argv) != 4:
        fail("usage: pin_tables.py TOP LEF DOCUMENT")
    top, lef, document = sys.argv[1:]
    width, height, pins = read_lef(lef, top)
    signal_count, lines = pin_section(width, height, pins, f"the abstract {top}.lef")

    text = open(document).read()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        fail(f"{document} needs exactly one pair of pin table markers")
    head, rest = text.split(BEGIN, 1)
    tail = rest.split(END, 1)[1]
    open(document, "w").write(head + "\n".join(lines) + tail)
    print(f"PASS  {signal_count} signal pins and {len(pins) - signal_count} supply pins of "
          f"{width} x {height} um written to {document}")


if __name__ == "__main__":
    main()
