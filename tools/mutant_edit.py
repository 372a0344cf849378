# ============================================================================
# mutant_edit.py  Writes a mutated copy of one RTL line
# ============================================================================

import sys

edit_path, target = sys.argv[1:3]

fields = {}
for raw in open(edit_path):
    if raw.startswith("#") or not raw.strip():
        continue
    key, _, value = raw.rstrip("\n").partition(" ")
    if key not in ("file", "line", "from", "to") or key in fields:
        sys.exit(f"{edit_path}: line not understood: {raw.rstrip()}")
    fields[key] = value.strip()
if len(fields) != 4:
    sys.exit(f"{edit_path}: needs file, line, from and to")

source = fields["file"]
number = int(fields["line"])
lines = open(source).read().split("\n")

# The edit names its line and the text found there, so a moved line stops the
# run instead of leaving the copy unmutated.
if number > len(lines) or lines[number - 1].strip() != fields["from"]:
    found = lines[number - 1].strip() if number <= len(lines) else "(end of file)"
    sys.exit(f"{source}:{number}: expected\n  {fields['from']}\nfound\n  {found}")
if fields["to"] == fields["from"]:
    sys.exit(f"{edit_path}: the edit changes nothing")

indent = lines[number - 1][:len(lines[number - 1]) - len(lines[number - 1].lstrip())]
lines[number - 1] = indent + fields["to"]
open(target, "w").write("\n".join(lines))
print(f"{source}:{number} mutated into {target}")
