# ============================================================================
# merge_gds.py  Final DEF and cell layouts merged into one GDS
# ============================================================================

import re
import sys

import pya

# ----------------------------------------------------------------------------
# DEF with the platform's layer map
# ----------------------------------------------------------------------------

# The technology's LEF list counts from the DEF's folder, so every LEF is
# named here by its full path, or the signal vias would be lost.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# Cells keep their names and stay instances. The abstracts that the LEF views
# gave them are cleared, so the library's layouts take their place; vias that
# the DEF made stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for path in cells.split():
    layout.read(path)

# ----------------------------------------------------------------------------
# Port pins
# ----------------------------------------------------------------------------

# The layer map puts the ports' pin shapes on the pin datatype alone, which
# the DRC deck does not read, so each is copied to the drawn metal as well.
pin_datatype   = 251
drawn_datatype = 0

for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == pin_datatype and not top_cell.shapes(index).is_empty():
        drawn = layout.layer(info.layer, drawn_datatype)
        top_cell.shapes(drawn).insert(top_cell.shapes(index))
        print(f"Port pins on layer {info.layer}: {top_cell.shapes(index).size()} copied to datatype {drawn_datatype}")

# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------

allowed_empty = re.compile(empty)
errors = 0
for cell in top_cell.each_child_cell():
    child = layout.cell(cell)
    if child.is_empty() and not child.name.startswith("VIA"):
        if allowed_empty.fullmatch(child.name):
            print(f"Empty cell {child.name}: no layout, kept as a black box")
        else:
            print(f"Error: cell {child.name} has no layout")
            errors += 1

# Only the design's own tree is written, not the unused library cells.
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(top_cell)

for cell in merged.top_cells():
    if cell.name != top:
        print(f"Error: orphan cell {cell.name}")
        errors += 1

merged.write(out)
print(f"Wrote {out}: {merged.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
