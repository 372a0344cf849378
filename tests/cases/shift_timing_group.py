# ============================================================================
# shift_timing_group.py  Timing model with one port's arcs shifted
# ============================================================================

import re
import sys

TIME_UNITS = {"fs": 0.001, "ps": 1.0, "ns": 1000.0}
SHIFTED    = r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(\w*\)\s*\{"


def group_end(text, start):
    """Index just past the brace that closes the group opened at start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced group at %d" % start)


def shift_values(table, shift):
    def shift_row(match):
        row = [float(word) + shift for word in match.group(1).split(",")]
        return '"%s"' % ",".join("%.4f" % value for value in row)

    start = table.index("values")
    return table[:start] + re.sub(r'"([^"]*)"', shift_row, table[start:])


def main():
    input_path, output_path, pin, timing_type, shift_ps = sys.argv[1:6]
    with open(input_path) as model:
        text = model.read()

    # Shift in the model's own time unit
    unit = re.search(r'time_unit\s*:\s*"?(\d+)(fs|ps|ns)"?\s*;', text)
    if unit is None:
        sys.exit("%s: no time_unit" % input_path)
    shift = float(shift_ps) / (int(unit.group(1)) * TIME_UNITS[unit.group(2)])

    pins = [match.start() for match in re.finditer(r'\bpin\s*\("%s"\)' % re.escape(pin), text)]
    if len(pins) != 1:
        sys.exit("%s: %d groups for pin %s" % (input_path, len(pins), pin))
    pin_start = pins[0]
    pin_end = group_end(text, pin_start)

    # Delay and constraint tables of the pin's groups of the type
    tables = []
    for match in re.finditer(r"\btiming\s*\(\s*\)", text[pin_start:pin_end]):
        start = pin_start + match.start()
        end = group_end(text, start)
        if re.search(r"timing_type\s*:\s*%s\s*;" % timing_type, text[start:end]):
            for table in re.finditer(SHIFTED, text[start:end]):
                tables.append((start + table.start(), group_end(text, start + table.start())))
    if not tables:
        sys.exit("%s: no %s tables on pin %s" % (input_path, timing_type, pin))

    for start, end in reversed(tables):
        text = text[:start] + shift_values(text[start:end], shift) + text[end:]
    with open(output_path, "w") as model:
        model.write(text)
    print("%s: %d tables of %s %s shifted by %s ps" % (output_path, len(tables), pin, timing_type, shift_ps))


if __name__ == "__main__":
    main()
