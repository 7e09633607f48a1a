#!/usr/bin/env python3
# ==============================================================================
# gds_moved_shape.py : copy of a GDS with one shape moved per layer
# ==============================================================================
import argparse
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--layer", action="append", help="GDS layer/datatype of a shape to move (1/0 if none given)")
parser.add_argument("--offset", type=float, default=0.05, help="move in x, um")
args = parser.parse_args()

layout = kdb.Layout()
layout.read(args.source)
top = layout.top_cell()
for name in args.layer or ["1/0"]:
    layer, datatype = (int(part) for part in name.split("/"))
    index = layout.find_layer(layer, datatype)
    if index is None:
        sys.exit(f"gds_moved_shape: {args.source} has no layer {name}")

    # First placed cell with its own shape on the layer
    instance = next((item for item in top.each_inst() if not item.cell.shapes(index).is_empty()), None)
    if instance is None:
        sys.exit(f"gds_moved_shape: no cell placed in {top.name} holds {name}")

    # The shape moves in a copy of that cell, placed by this one instance
    # only, so every other placement of the cell keeps the original
    original = instance.cell
    variant = layout.cell(layout.add_cell(original.name + "_moved"))
    variant.copy_shapes(original)
    variant.copy_instances(original)
    shape = next(iter(variant.shapes(index).each()))
    before = str(shape)
    shape.transform(kdb.Trans(int(round(args.offset / layout.dbu)), 0))
    instance.cell_index = variant.cell_index()
    print(f"gds_moved_shape: {name} {before} of {original.name} at {instance.trans} "
          f"moved by {args.offset} um in x")

options = kdb.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(args.target, options)
