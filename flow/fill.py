# ==============================================================================
# fill.py : density fill of the dbr final GDS
# ==============================================================================
import multiprocessing
import sys

import klayout.db as db

# ------------------------------------------------------------------------------
# Fill rules
# ------------------------------------------------------------------------------
# Sizes in um. The free area of each layer, keep away from its drawn shapes
# and edge inside the die edge, is cut into cells of the given size at the
# given space, and every part narrower than the minimum width is dropped.
# The edge margin keeps the same distance from whatever the chip places
# beside the block.
FILL_DATATYPE = 22
LAYERS = [
    # name        drawn                 keep  space edge  cell          minimum
    ("Activ",     [(1, 0)],             1.1,  0.6,  1.1,  (3.4, 3.4),   1.0),
    ("GatPoly",   [(5, 0)],             1.1,  0.8,  1.1,  (5.0, 1.4),   0.7),
    ("Metal1",    [(8, 0), (8, 2)],     0.42, 0.6,  0.42, (2.0, 5.0),   1.0),
    ("Metal2",    [(10, 0), (10, 2)],   0.5,  0.6,  0.5,  (5.0, 2.0),   1.0),
    ("Metal3",    [(30, 0), (30, 2)],   0.5,  0.6,  0.5,  (2.0, 5.0),   1.0),
    ("Metal4",    [(50, 0), (50, 2)],   0.8,  1.2,  0.8,  (5.0, 2.0),   1.0),
    ("Metal5",    [(67, 0), (67, 2)],   0.8,  1.2,  0.8,  (2.0, 5.0),   1.0),
    ("TopMetal1", [(126, 0), (126, 2)], 3.0,  3.0,  3.0,  (10.0, 5.0),  5.0),
]
GDS_LAYER = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30,
             "Metal4": 50, "Metal5": 67, "TopMetal1": 126}

# Device-layer fill stays off every cell and SRAM, metal fill below Metal5
# off the SRAMs, whose own layout owns Metal1 to Metal4
DEVICE_LAYERS = ("Activ", "GatPoly")
SRAM_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4")
OUTLINE = (189, 4)
TOP_METAL2 = 134

# GatPoly fill is kept this far from Activ fill, so that it never forms
# an end cap over it
POLY_TO_ACTIV_FILL = 0.5

TILE = 100.0

# ------------------------------------------------------------------------------
# Layout and its cells
# ------------------------------------------------------------------------------
layout = db.Layout()
top = None
cells = db.Region()
srams = db.Region()
die = db.Box()


def units(value):
    return int(round(value / layout.dbu))


def read_layout(source):
    global top, die
    layout.read(source)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != "dbr":
        sys.exit(f"fill: {source} has top cells {[cell.name for cell in tops]}, not dbr alone")
    top = layout.top_cell()
    die = top.bbox()
    check_layers(source)
    return find_cells(source)


def check_layers(source):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if top.begin_shapes_rec(index).at_end():
            continue
        if info.layer == TOP_METAL2:
            sys.exit(f"fill: {source} has shapes on TopMetal2 ({info.layer}/{info.datatype})")
        if info.datatype == FILL_DATATYPE:
            sys.exit(f"fill: {source} already holds fill on {info.layer}/{info.datatype}")


def find_cells(source):
    """Outlines of the cells and of the SRAMs. A cell is every instance
    with an outline, the SRAMs included; the router's via cells have none."""
    outline_index = layout.find_layer(*OUTLINE)
    if outline_index is None:
        sys.exit(f"fill: {source} has no cell outlines on {OUTLINE[0]}/{OUTLINE[1]}")
    sram_count = 0
    for instance in top.each_inst():
        cell = instance.cell
        if cell.begin_shapes_rec(outline_index).at_end():
            continue
        cells.insert(instance.bbox())
        if cell.name.startswith("RM_IHPSG13"):
            srams.insert(instance.bbox())
            sram_count += 1
            if cell.begin_shapes_rec(layout.find_layer(8, 0)).at_end():
                sys.exit(f"fill: {source} holds no layout of {cell.name}")
    if not sram_count:
        sys.exit(f"fill: {source} has no SRAM")
    cells.merge()
    srams.merge()
    return sram_count


# ------------------------------------------------------------------------------
# Fill of one tile
# ------------------------------------------------------------------------------
def cut_lines(frame, width, height, space):
    """The gaps of a die-wide grid of width x height cells, over frame."""
    lines = db.Region()
    pitch_x = width + space
    pitch_y = height + space
    x = die.left + (frame.left - die.left) // pitch_x * pitch_x + width
    while x < frame.right:
        lines.insert(db.Box(x, frame.bottom, x + space, frame.top))
        x += pitch_x
    y = die.bottom + (frame.bottom - die.bottom) // pitch_y * pitch_y + height
    while y < frame.top:
        lines.insert(db.Box(frame.left, y, frame.right, y + space))
        y += pitch_y
    return lines


def largest_box(polygon, minimum):
    """The largest box inside a rectilinear polygon, from its horizontal
    slabs, or None where no box of the minimum width fits."""
    if polygon.is_box():
        slabs = [polygon.bbox()]
    else:
        slabs = [piece.bbox() for piece in polygon.decompose_trapezoids()]
    best = None
    for start in slabs:
        stack = [(start.left, start.right, start.top)]
        while stack:
            left, right, top = stack.pop()
            if top - start.bottom >= minimum and right - left >= minimum:
                box = db.Box(left, start.bottom, right, top)
                if best is None or box.area() > best.area():
                    best = box
            for slab in slabs:
                if slab.bottom == top and min(right, slab.right) - max(left, slab.left) >= minimum:
                    stack.append((max(left, slab.left), min(right, slab.right), slab.top))
    return best


def fill_tile(tile):
    result = {}
    activ_fill = db.Region()
    for name, drawn, keep, space, edge, (width, height), minimum in LAYERS:
        inner = db.Region(tile.enlarged(-units(space) // 2, -units(space) // 2))
        inner &= db.Region(die.enlarged(-units(edge), -units(edge)))
        reach = tile.enlarged(units(keep) + 1, units(keep) + 1)
        blocked = db.Region()
        if name in DEVICE_LAYERS:
            blocked += cells & db.Region(reach)
        if name in SRAM_LAYERS:
            blocked += srams & db.Region(reach)
        drawn_area = 0
        for layer, datatype in drawn:
            index = layout.find_layer(layer, datatype)
            if index is None:
                continue
            shapes = db.Region(top.begin_shapes_rec_touching(index, reach))
            if datatype == 0:
                drawn_area = (shapes & db.Region(tile)).area()
            blocked += shapes
        blocked.merge()
        free = inner - blocked.sized(units(keep), units(keep), 2)
        if name == "GatPoly":
            free -= activ_fill.sized(units(POLY_TO_ACTIV_FILL), units(POLY_TO_ACTIV_FILL), 2)

        # Free area cut into cells, then the largest box of each part, three
        # times over what the boxes leave
        pieces = free - cut_lines(tile, units(width), units(height), units(space))
        placed = db.Region()
        for _ in range(3):
            boxes = db.Region()
            for polygon in pieces.each_merged():
                box = largest_box(polygon, units(minimum))
                if box is not None:
                    boxes.insert(box)
            if boxes.is_empty():
                break
            placed += boxes
            pieces -= boxes.sized(units(space), units(space), 2)

        # Parts of one cell can meet at a corner, so every box that breaks
        # the fill's own width or space is dropped
        placed.merge()
        faults = placed.space_check(units(space)) + placed.width_check(units(minimum))
        placed -= placed.interacting(faults.polygons(1))
        if name == "Activ":
            activ_fill = placed
        result[name] = (drawn_area, [str(polygon) for polygon in placed.each()])
    return result


def tiles():
    step = units(TILE)
    for x in range(die.left, die.right, step):
        for y in range(die.bottom, die.top, step):
            yield db.Box(x, y, min(x + step, die.right), min(y + step, die.top))


# ------------------------------------------------------------------------------
# Fill and write
# ------------------------------------------------------------------------------
def main():
    source, target = sys.argv[1:3]
    workers = int(sys.argv[3]) if len(sys.argv) > 3 else 4
    sram_count = read_layout(source)
    with multiprocessing.get_context("fork").Pool(workers) as pool:
        pieces = pool.map(fill_tile, list(tiles()), chunksize=4)

    # Shapes in a fixed order and no time stamp, so that every run writes
    # the same GDS
    dbu = layout.dbu
    die_area = die.area() * dbu * dbu
    print(f"fill: die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um, {sram_count} SRAMs")
    print(f"fill: {'layer':<10} {'shapes':>9} {'drawn %':>8} {'fill %':>7} {'total %':>8}")
    for name, *_ in LAYERS:
        polygons = sorted(text for piece in pieces for text in piece[name][1])
        drawn = sum(piece[name][0] for piece in pieces) * dbu * dbu
        shapes = top.shapes(layout.layer(GDS_LAYER[name], FILL_DATATYPE))
        area = 0
        for text in polygons:
            polygon = db.Polygon.from_s(text)
            shapes.insert(polygon)
            area += polygon.area()
        area *= dbu * dbu
        print(f"fill: {name:<10} {len(polygons):>9} {100 * drawn / die_area:>8.2f} "
              f"{100 * area / die_area:>7.2f} {100 * (drawn + area) / die_area:>8.2f}")

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(target, options)


if __name__ == "__main__":
    main()
