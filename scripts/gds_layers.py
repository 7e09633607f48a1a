#!/usr/bin/env python3
# ==============================================================================
# gds_layers.py : per-layer fingerprints and comparison of GDS masks
# ==============================================================================
"""Fingerprints every GDS layer of a layout and compares two layouts by them.

A layer is one GDS layer number with all its datatypes. Its fingerprint is
the count of its shapes through the whole hierarchy, flattened into the top
cell, and a hash of their multiset: the sum of a 128-bit BLAKE2 digest of
each flattened shape (datatype, normalized polygon or text string and
placement). The hash does not depend on cell names, on the order of shapes
or on how the hierarchy holds them. Shape properties and text size are left
out. Exits 1 on a layer that changed and may not, 2 on anything that could
not be read.

    $PYTHON_EXE scripts/gds_layers.py fingerprint 6_fill.gds -o layers.tsv
    $PYTHON_EXE scripts/gds_layers.py compare layers.tsv 6_fill.gds
    $PYTHON_EXE scripts/gds_layers.py compare old.gds new.gds --allow Metal2,Via1 --masks masks.txt
"""
import argparse
import hashlib
import multiprocessing
import os
import re
import struct
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

KIT_LAYERS = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
HEADER = ["layer", "gds", "datatypes", "shapes", "hash"]
ROW = re.compile(r"^([A-Za-z][\w.]*)\t(\d+)\t(\d+(?:,\d+)*)\t(\d+)\t([0-9a-f]{32})$")
DIGEST_MODULUS = 1 << 128


class LayerError(Exception):
    pass


# ------------------------------------------------------------------------------
# Kit layer names
# ------------------------------------------------------------------------------
def kit_layer_names(path):
    """GDS layer number to the kit's layer name, from its KLayout layer
    properties, where "Metal1.drawing" on 8/0 gives Metal1 for layer 8."""
    if not path:
        raise LayerError("no kit layer table: set PDK_ROOT or give --kit-layers")
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise LayerError(f"cannot read the kit layer table {path}: {error}")
    names = {}
    for entry in tree.iter("properties"):
        name = entry.findtext("name") or ""
        match = re.match(r"^(\d+)/(\d+)", entry.findtext("source") or "")
        if not match or not name:
            continue
        layer, datatype = int(match.group(1)), int(match.group(2))
        if layer not in names or datatype == 0:
            names[layer] = name.split(".")[0]
    if not names:
        raise LayerError(f"{path} names no layer")
    return names


def layer_name(names, layer):
    return names.get(layer, f"L{layer}")


# ------------------------------------------------------------------------------
# Fingerprints of a layout
# ------------------------------------------------------------------------------
layout = None
top = None
PACK_BOX = struct.Struct("<cq4q").pack


def shape_digest(key):
    return int.from_bytes(hashlib.blake2b(key, digest_size=16).digest(), "little")


def hash_layer(index):
    """Count and digest sum of one layer/datatype, flattened into the top."""
    datatype = layout.get_info(index).datatype
    count = 0
    total = 0
    for polygon in kdb.Region(top.begin_shapes_rec(index)).each():
        if polygon.is_box():
            box = polygon.bbox()
            key = PACK_BOX(b"B", datatype, box.left, box.bottom, box.right, box.top)
        else:
            hull = ";".join(str(point) for point in polygon.each_point_hull())
            holes = "|".join(";".join(str(point) for point in polygon.each_point_hole(hole))
                             for hole in range(polygon.holes()))
            key = f"P{datatype}:{hull}|{holes}".encode()
        total += shape_digest(key)
        count += 1
    for text in kdb.Texts(top.begin_shapes_rec(index)).each():
        key = f"T{datatype}:{text.string!r}:{text.trans}".encode()
        total += shape_digest(key)
        count += 1
    return index, count, total % DIGEST_MODULUS


def flat_counts():
    """Shapes of every layer index as flattened, from the cells' own counts
    times the number of placements of each cell in the top."""
    placements = {top.cell_index(): 1}
    for cell_index in layout.each_cell_top_down():
        if cell_index not in placements:
            continue
        for instance in layout.cell(cell_index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + placements[cell_index] * instance.size()
    counts = {}
    for index in layout.layer_indexes():
        counts[index] = sum(layout.cell(cell_index).shapes(index).size() * number
                            for cell_index, number in placements.items())
    return counts


def read_layout(path):
    """A fresh layout for each file, since reading into a used one merges."""
    global layout, top
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise LayerError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise LayerError(f"{path} has {len(tops)} top cells, not one")
    top = tops[0]


def fingerprint(path, names, workers):
    read_layout(path)
    expected = flat_counts()
    indexes = sorted((index for index in expected if expected[index]), key=lambda index: -expected[index])
    if not indexes:
        raise LayerError(f"{path} holds no shape")
    with multiprocessing.get_context("fork").Pool(workers) as pool:
        results = pool.map(hash_layer, indexes, chunksize=1)

    # Datatypes of one layer number joined, each under its own number
    layers = {}
    for index, count, total in results:
        info = layout.get_info(index)
        if count != expected[index]:
            raise LayerError(f"{path}: {info.layer}/{info.datatype} has {expected[index]} shapes, "
                             f"of which {count} are polygons, boxes, paths or texts")
        layers.setdefault(info.layer, []).append((info.datatype, count, total))
    table = {}
    for layer, parts in layers.items():
        parts.sort()
        digest = hashlib.blake2b(digest_size=16)
        for datatype, count, total in parts:
            digest.update(f"{datatype}:{count}:{total:032x};".encode())
        table[layer] = {"name": layer_name(names, layer),
                        "datatypes": ",".join(str(part[0]) for part in parts),
                        "shapes": sum(part[1] for part in parts),
                        "hash": digest.hexdigest()}
    return table, top.name, layout.dbu


def write_table(table, stream, title, source, top_name, dbu):
    if title:
        stream.write(f"# {title}\n")
    stream.write(f"# {os.path.basename(source)}, top cell {top_name}, database unit {dbu:g} um\n")
    stream.write("\t".join(HEADER) + "\n")
    for layer in sorted(table):
        row = table[layer]
        stream.write(f"{row['name']}\t{layer}\t{row['datatypes']}\t{row['shapes']}\t{row['hash']}\n")


# ------------------------------------------------------------------------------
# Reading a fingerprint table
# ------------------------------------------------------------------------------
def read_table(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise LayerError(f"cannot read {path}: {error}")
    table = {}
    header_seen = False
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        if not header_seen:
            if line.split("\t") != HEADER:
                raise LayerError(f"{path}:{number}: expected the header line {' '.join(HEADER)}")
            header_seen = True
            continue
        match = ROW.match(line)
        if not match:
            raise LayerError(f"{path}:{number}: unparsed line {line!r}")
        layer = int(match.group(2))
        if layer in table:
            raise LayerError(f"{path}:{number}: layer {layer} given twice")
        table[layer] = {"name": match.group(1), "datatypes": match.group(3),
                        "shapes": int(match.group(4)), "hash": match.group(5)}
    if not table:
        raise LayerError(f"{path} lists no layer")
    return table


def load(path, names, workers):
    if path.endswith(".tsv"):
        return read_table(path)
    if not os.path.isfile(path):
        raise LayerError(f"cannot read {path}: no such file")
    return fingerprint(path, names, workers)[0]


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
def allowed_layers(text, reference, other, names):
    by_name = {name: layer for layer, name in names.items()}
    for table in (other, reference):
        by_name.update({row["name"]: layer for layer, row in table.items()})
    allowed = set()
    for item in text.split(","):
        item = item.strip()
        if item.isdigit():
            allowed.add(int(item))
        elif item in by_name:
            allowed.add(by_name[item])
        else:
            raise LayerError(f"--allow names an unknown layer {item!r}")
    return allowed


def compare(reference, other, allowed):
    print(f"{'layer':<12} {'gds':>4} {'datatypes':<16} {'reference':>10} {'compared':>10}  result")
    changed = []
    for layer in sorted(set(reference) | set(other)):
        old = reference.get(layer)
        new = other.get(layer)
        row = old or new
        if old and new and old["shapes"] == new["shapes"] and old["hash"] == new["hash"]:
            result = "same"
        else:
            changed.append((row["name"], layer))
            result = "changed, allowed" if layer in allowed else "changed"
        datatypes = new["datatypes"] if new else old["datatypes"]
        print(f"{row['name']:<12} {layer:>4} {datatypes:<16} {old['shapes'] if old else '-':>10} "
              f"{new['shapes'] if new else '-':>10}  {result}")
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    kit_default = os.path.join(os.environ["PDK_ROOT"], KIT_LAYERS) if os.environ.get("PDK_ROOT") else None

    write = commands.add_parser("fingerprint", help="write the per-layer fingerprints of a GDS")
    write.add_argument("gds")
    write.add_argument("-o", "--output", help="TSV file to write (standard output if not given)")
    write.add_argument("--title", help="first comment line of the TSV")

    check = commands.add_parser("compare", help="compare a GDS or TSV against a reference GDS or TSV")
    check.add_argument("reference")
    check.add_argument("compared")
    check.add_argument("--allow", help="comma-separated layers that may change, by name or number")
    check.add_argument("--masks", help="file to write the changed layers to, one a line")

    for command in (write, check):
        command.add_argument("--kit-layers", default=kit_default, help="the kit's KLayout layer properties")
        command.add_argument("--workers", type=int, default=4)
    args = parser.parse_args()

    start = time.time()
    try:
        names = kit_layer_names(args.kit_layers)
        if args.workers < 1:
            raise LayerError("--workers must be at least 1")
        if args.command == "fingerprint":
            table, top_name, dbu = fingerprint(args.gds, names, args.workers)
            if args.output:
                with open(args.output + ".part", "w") as stream:
                    write_table(table, stream, args.title, args.gds, top_name, dbu)
                os.replace(args.output + ".part", args.output)
            else:
                write_table(table, sys.stdout, args.title, args.gds, top_name, dbu)
            print(f"gds_layers: {len(table)} layers of {args.gds} in {time.time() - start:.0f} s",
                  file=sys.stderr)
            return 0

        reference = load(args.reference, names, args.workers)
        other = load(args.compared, names, args.workers)
        allowed = allowed_layers(args.allow, reference, other, names) if args.allow is not None else set()
        changed = compare(reference, other, allowed)
        if args.masks:
            with open(args.masks, "w") as stream:
                stream.writelines(f"{name}\t{layer}\n" for name, layer in changed)
    except LayerError as error:
        print(f"gds_layers: ERROR {error}")
        return 2

    refused = [name for name, layer in changed if layer not in allowed]
    print(f"changed masks: {', '.join(name for name, _ in changed) or 'none'}")
    print(f"compared {args.compared} against {args.reference} in {time.time() - start:.0f} s")
    if refused:
        print(f"FAIL changed: {', '.join(refused)}")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
