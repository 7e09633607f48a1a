#!/usr/bin/env python3
# ==============================================================================
# check_top_metal.py : the block's GDS holds nothing on TopMetal2 or TopVia2
# ==============================================================================
"""Counts the shapes on TopMetal2 (GDS layer 134) and TopVia2 (133), every
datatype, through the whole cell hierarchy of a GDS, SRAM cells included.
The chip's own TopMetal2 straps cross the block, so the block must leave the
layer empty. Exits 1 on any shape, and on a file or top cell that can't be read.

    $PYTHON_EXE scripts/check_top_metal.py build/flow/results/.../6_fill.gds
    $PYTHON_EXE scripts/check_top_metal.py --bad-case build/top_metal_bad.gds
"""
import argparse
import sys

import klayout.db as kdb

TOP_LAYERS = {133: "TopVia2", 134: "TopMetal2"}


def write_bad_case(path):
    """A one-cell layout with a single TopMetal2 box, which must fail."""
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("dbr")
    layer = layout.layer(134, 0)
    cell.shapes(layer).insert(kdb.Box(0, 0, 10000, 10000))
    layout.write(path)


def count_top_shapes(path):
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"{path}: expected one top cell, found {len(tops)}")
    top = tops[0]
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in TOP_LAYERS:
            continue
        shapes = 0
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            shapes += 1
            iterator.next()
        if shapes:
            counts[f"{TOP_LAYERS[info.layer]} {info.layer}/{info.datatype}"] = shapes
    return top.name, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--bad-case", action="store_true",
                        help="write a layout with one TopMetal2 box to GDS first")
    args = parser.parse_args()
    if args.bad_case:
        write_bad_case(args.gds)
    try:
        top, counts = count_top_shapes(args.gds)
    except Exception as error:  # an unreadable layout is a failure
        print(f"FAIL cannot read {args.gds}: {error}")
        return 1
    if counts:
        for layer, shapes in sorted(counts.items()):
            print(f"FAIL {shapes} shapes on {layer} in {top}")
        return 1
    print(f"ok   nothing on TopMetal2 or TopVia2 in {top} ({args.gds})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
