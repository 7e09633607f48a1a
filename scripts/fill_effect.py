#!/usr/bin/env python3
# ==============================================================================
# fill_effect.py : fill shapes and net capacitance for the fill timing
# ==============================================================================
import argparse
import sys

import klayout.db as kdb

# GDS layer to the technology LEF's routing layer. Activ and GatPoly have
# none, so their fill is counted but not extracted.
ROUTING_LAYERS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4",
                  67: "Metal5", 126: "TopMetal1", 134: "TopMetal2"}
DEVICE_LAYERS = {1: "Activ", 5: "GatPoly"}


def fail(message):
    sys.exit(f"fill_effect: FAIL {message}")


# ------------------------------------------------------------------------------
# Fill shapes
# ------------------------------------------------------------------------------
def read_top(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != "dbr":
        fail(f"{path} has top cells {[cell.name for cell in tops]}, not dbr alone")
    return layout, tops[0]


def top_shapes(layout, top):
    """The top cell's own shapes by (layer, datatype), as polygons."""
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        polygons = [shape.polygon for shape in top.shapes(index).each() if shape.polygon is not None]
        if polygons:
            shapes[(info.layer, info.datatype)] = polygons
    return shapes


def write_shapes(arguments):
    final_layout, final_top = read_top(arguments.final)
    fill_layout, fill_top = read_top(arguments.filled)
    if final_layout.dbu != fill_layout.dbu:
        fail(f"database units differ: {final_layout.dbu} against {fill_layout.dbu}")

    # The fill goes into the top cell only, so every other cell must match
    final_cells = sorted(cell.name for cell in final_layout.each_cell())
    fill_cells = sorted(cell.name for cell in fill_layout.each_cell())
    if final_cells != fill_cells:
        fail("the filled GDS has other cells than the final GDS")

    final_shapes = top_shapes(final_layout, final_top)
    fill_shapes = top_shapes(fill_layout, fill_top)
    for key, polygons in final_shapes.items():
        if len(fill_shapes.get(key, [])) < len(polygons):
            fail(f"layer {key[0]}/{key[1]} lost shapes in the filled GDS")

    # Shapes of the filled GDS that the final one lacks, cut into boxes
    dbu = fill_layout.dbu
    rows = []
    print(f"{'layer':<10} {'GDS':>7} {'shapes':>8} {'boxes':>8} {'area um2':>12}  extracted")
    for (layer, datatype), polygons in sorted(fill_shapes.items()):
        drawn = {str(polygon) for polygon in final_shapes.get((layer, datatype), [])}
        added = [polygon for polygon in polygons if str(polygon) not in drawn]
        if not added:
            continue
        name = ROUTING_LAYERS.get(layer) or DEVICE_LAYERS.get(layer) or f"{layer}"
        boxes = []
        for polygon in added:
            pieces = [polygon] if polygon.is_box() else polygon.decompose_trapezoids()
            if any(not piece.is_box() for piece in pieces):
                fail(f"layer {name} holds a fill shape that is not rectilinear: {polygon}")
            boxes += [piece.bbox() for piece in pieces]
        area = sum(box.area() for box in boxes) * dbu * dbu
        extracted = layer in ROUTING_LAYERS
        print(f"{name:<10} {f'{layer}/{datatype}':>7} {len(added):>8} {len(boxes):>8} {area:>12.0f}  "
              f"{'yes' if extracted else 'no'}")
        if extracted:
            for box in boxes:
                rows.append(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")

    if not rows:
        fail(f"no fill shape on a routing layer in {arguments.filled}")
    with open(arguments.out, "w") as channel:
        channel.write(f"dbu {dbu}\n")
        channel.writelines(rows)
    print(f"fill_effect: {len(rows)} fill boxes on routing layers written to {arguments.out}")


# ------------------------------------------------------------------------------
# Net capacitance
# ------------------------------------------------------------------------------
def net_capacitance(path):
    """Total capacitance of every net of a SPEF, in pF of its C_UNIT."""
    names = {}
    nets = {}
    unit = None
    with open(path) as channel:
        for line in channel:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1.0, "FF": 1e-3}[scale.upper()]
            elif line.startswith("*D_NET"):
                _, name, total = line.split()
                nets[names.get(name, name)] = float(total)
            elif line.startswith("*") and line[1:2].isdigit():
                index, name = line.split(maxsplit=1)
                names[index] = name.strip()
    if unit is None or not nets:
        fail(f"{path} has no C_UNIT or no D_NET")
    return {name: total * unit for name, total in nets.items()}


def compare_capacitance(arguments):
    base = net_capacitance(arguments.base)
    filled = net_capacitance(arguments.filled)
    if base.keys() != filled.keys():
        fail(f"the two extractions hold different nets ({len(base)} and {len(filled)})")

    change = sorted(((filled[name] - base[name], name) for name in base), reverse=True)
    raised = sum(1 for delta, _ in change if delta > 1e-6)
    if not raised:
        fail("no net gained capacitance, so the extraction did not see the fill")
    base_total = sum(base.values())
    fill_total = sum(filled.values())
    ratios = sorted((filled[name] / base[name] - 1 for name in base if base[name] > 0), reverse=True)
    median = ratios[len(ratios) // 2]

    print(f"Nominal extraction ({arguments.base} against {arguments.filled}):")
    print(f"  nets                    {len(base):>10}")
    print(f"  nets with more C        {raised:>10}")
    print(f"  total C without fill    {base_total:>10.3f} pF")
    print(f"  total C with fill       {fill_total:>10.3f} pF  ({100 * (fill_total / base_total - 1):+.2f}%)")
    print(f"  median rise by net      {100 * median:>10.2f} %")
    print()
    print("Largest increases of net capacitance (nominal, fF; the slow corner reads 1.12 times these, the fast")
    print("corner 0.88 times):")
    print(f"  {'without':>9} {'with':>9} {'change':>9} {'%':>7}  net")
    for delta, name in change[:arguments.count]:
        print(f"  {1e3 * base[name]:>9.2f} {1e3 * filled[name]:>9.2f} {1e3 * delta:>+9.2f} "
              f"{100 * delta / base[name] if base[name] else 0:>+7.1f}  {name}")


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    shapes = steps.add_parser("shapes")
    shapes.add_argument("final")
    shapes.add_argument("filled")
    shapes.add_argument("out")
    caps = steps.add_parser("caps")
    caps.add_argument("base")
    caps.add_argument("filled")
    caps.add_argument("--count", type=int, default=10)
    arguments = parser.parse_args()
    {"shapes": write_shapes, "caps": compare_capacitance}[arguments.step](arguments)


if __name__ == "__main__":
    main()
