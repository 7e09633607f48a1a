# ==============================================================================
# views_gds.py : hand-off GDS of dbr with metal fill
# ==============================================================================
import json
import sys

import klayout.db as db

source, fill_list, rules_file, target, sram = sys.argv[1:6]
top_metal2 = (134, 0)

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
if top.name != "dbr" or len(layout.top_cells()) != 1:
    sys.exit(f"views_gds: {source} has top cells {[cell.name for cell in layout.top_cells()]}, not dbr alone")

# The SRAM layout must be merged in, not left as an empty reference
macro = layout.cell(sram)
if macro is None or macro.is_empty() or macro.bbox().empty():
    sys.exit(f"views_gds: {source} holds no layout of {sram}")

# Fill shapes go into a cell of their own on each layer's fill datatype
layers = json.load(open(rules_file))["layers"]
scale = round(0.001 / layout.dbu)
fill = layout.create_cell("dbr_fill")
counts = {}
for line in open(fill_list):
    name, *corners = line.split()
    rule = layers[name]
    index = layout.layer(rule["layer"], rule["non-opc"]["datatype"])
    x0, y0, x1, y1 = (int(value) * scale for value in corners)
    fill.shapes(index).insert(db.Box(x0, y0, x1, y1))
    counts[name] = counts.get(name, 0) + 1
if not counts:
    sys.exit(f"views_gds: no fill in {fill_list}")
top.insert(db.CellInstArray(fill.cell_index(), db.Trans()))

for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer == top_metal2[0] and not top.begin_shapes_rec(index).at_end():
        sys.exit(f"views_gds: shapes on TopMetal2 ({info.layer}/{info.datatype})")

layout.write(target)
print("views_gds: fill " + ", ".join(f"{name} {count}" for name, count in sorted(counts.items())))
