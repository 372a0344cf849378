# ============================================================================
# drop_timing_group.py  Timing model with one port's arc removed
# ============================================================================

import re
import sys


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


def main():
    input_path, output_path, pin, timing_type = sys.argv[1:5]
    with open(input_path) as model:
        text = model.read()

    pins = [match.start() for match in re.finditer(r'\bpin\s*\("%s"\)' % re.escape(pin), text)]
    if len(pins) != 1:
        sys.exit("%s: %d groups for pin %s" % (input_path, len(pins), pin))
    pin_start = pins[0]
    pin_end = group_end(text, pin_start)

    # Timing groups of the pin that carry the type
    dropped = []
    for match in re.finditer(r"\btiming\s*\(\s*\)", text[pin_start:pin_end]):
        start = pin_start + match.start()
        end = group_end(text, start)
        if re.search(r"timing_type\s*:\s*%s\s*;" % timing_type, text[start:end]):
            dropped.append((text.rindex("\n", 0, start), end))
    if len(dropped) != 1:
        sys.exit("%s: %d %s groups on pin %s" % (input_path, len(dropped), timing_type, pin))

    start, end = dropped[0]
    with open(output_path, "w") as model:
        model.write(text[:start] + text[end:])


if __name__ == "__main__":
    main()
