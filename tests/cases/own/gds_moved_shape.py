#!/usr/bin/env python3
# ==============================================================================
# gds_moved_shape.py : copy of a GDS with one shape moved
# ==============================================================================
import argparse
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--layer", default="1/0", help="GDS layer/datatype of the shape")
parser.add_argument("--offset", type=float, default=0.05, help="move in x, um")
args = parser.parse_args()

layout = kdb.Layout()
layout.read(args.source)
top = layout.top_cell()
layer, datatype = (int(part) for part in args.layer.split("/"))
index = layout.find_layer(layer, datatype)
if index is None:
    sys.exit(f"gds_moved_shape: {args.source} has no layer {args.layer}")

# First placed cell with its own shape on the layer
instance = next((item for item in top.each_inst() if not item.cell.shapes(index).is_empty()), None)
if instance is None:
    sys.exit(f"gds_moved_shape: no cell placed in {top.name} holds {args.layer}")

# The shape moves in a copy of that cell, placed by this one instance only,
# so every other placement of the cell keeps the original
original = instance.cell
variant = layout.cell(layout.add_cell(original.name + "_moved"))
variant.copy_shapes(original)
variant.copy_instances(original)
shape = next(iter(variant.shapes(index).each()))
before = str(shape)
shape.transform(kdb.Trans(int(round(args.offset / layout.dbu)), 0))
instance.cell_index = variant.cell_index()

options = kdb.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(args.target, options)
print(f"gds_moved_shape: {args.layer} {before} of {original.name} at {instance.trans} "
      f"moved by {args.offset} um in x")
