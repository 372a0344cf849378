# ============================================================================
# remove_port.py  Turns an output port of a flat netlist into a wire
# ============================================================================

import re
import sys

source, target, port = sys.argv[1:4]
text = open(source).read()

header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [name.strip() for name in header.group(1).split(",")]
if port not in ports:
    sys.exit(f"{source}: no port {port}")
ports.remove(port)
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]

text, count = re.subn(rf"\boutput(\s*\[[^\]]*\])?\s+{re.escape(port)}\s*;", rf"wire\1 {port};", text)
if count != 1:
    sys.exit(f"{source}: no single output declaration of {port}")

open(target, "w").write(text)
