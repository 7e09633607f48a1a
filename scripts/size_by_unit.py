#!/usr/bin/env python3
# ==============================================================================
# size_by_unit.py : synthesized cells, flip-flops and area by unit
# ==============================================================================
"""Counts the cells of the flat synthesized netlist by RTL unit and writes the
table into the size section of the specification.

Registers, clock gates and SRAMs keep their RTL names and source lines, which
give their unit. Synthesis leaves the logic between them unnamed (_123_), so
each such cell is given to the lowest unit that holds every named cell that
it feeds. Logic that feeds several lanes or several top-level units goes to
the unit that drives it, if that is one unit, and is shared otherwise.
Buffers count as the flow counts them, which removes every one of them at the
floorplan (REMOVE_ABC_BUFFERS); tie cells are left out as well.

    scripts/size_by_unit.py --netlist NETLIST --liberty LIB... [--label TEXT] [--spec doc/spec.rst]
"""
import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import textwrap

BEGIN = ".. The table below is written by make size from the synthesized netlist."
END = ".. End of the table written by make size."

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------
LANE_UNITS = {
    "dbr_lane_in": "input registers",
    "dbr_bank": "bank interfaces",
    "dbr_poly": "delay and phase evaluators",
    "dbr_lane": "pointer, strobes and shadow bus",
    "dbr_window": "windows",
    "dbr_farrow": "Farrow interpolators",
    "dbr_sine_rom": "sine tables",
    "dbr_rotator": "rotators",
    "dbr_weight": "weights",
}
TOP_UNITS = {
    "dbr_combiner": "combiner",
    "dbr_timebase": "timebase and swaps",
    "dbr_regs": "register file",
    "dbr_cfg_port": "control port",
    "dbr_sync": "control port",
    "dbr_bist": "BIST port",
    "dbr_reset_sync": "reset synchronizers",
    "dbr": "top-level registers",
}
SHARED = "shared between units"
LANE_OTHER = LANE_UNITS["dbr_lane"]

# Instance names of the wrappers' parents, for cells whose source line is the
# wrapper itself (clock gates, SRAMs) or missing
INSTANCE_MODULES = {
    "u_in": "dbr_lane_in",
    "u_bank_even": "dbr_bank",
    "u_bank_odd": "dbr_bank",
    "u_delay": "dbr_poly",
    "u_phase": "dbr_poly",
    "u_window": "dbr_window",
    "u_farrow": "dbr_farrow",
    "u_sine": "dbr_sine_rom",
    "u_rotator": "dbr_rotator",
    "u_weight": "dbr_weight",
    "u_combiner": "dbr_combiner",
    "u_timebase": "dbr_timebase",
    "u_regs": "dbr_regs",
    "u_cfg_port": "dbr_cfg_port",
    "u_bist": "dbr_bist",
    "u_reset_core": "dbr_reset_sync",
    "u_reset_cfg": "dbr_reset_sync",
}
WRAPPERS = {"dbr_clock_gate", "dbr_sram"}

UNNAMED = re.compile(r"_\d+_")
LANE_NAME = re.compile(r"g_lane\[(\d+)\]\.u_lane\.(.*)")


def fail(message):
    sys.exit(f"size_by_unit: FAIL {message}")


def read_areas(paths):
    areas = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
        cell = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.]+)", line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def read_netlist(path, liberty):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    if shutil.which("yosys") is None:
        fail("yosys not found")
    with tempfile.TemporaryDirectory() as scratch:
        json_path = os.path.join(scratch, "netlist.json")
        commands = [f"read_liberty -lib {lib}" for lib in liberty]
        commands += [f"read_verilog {path}", "hierarchy -top dbr", f"write_json {json_path}"]
        result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)],
                                capture_output=True, text=True)
        if result.returncode != 0 or not os.path.isfile(json_path):
            fail(f"yosys could not read {path}: {result.stderr.strip()[-400:]}")
        with open(json_path) as handle:
            return json.load(handle)["modules"]["dbr"]["cells"]


def module_of_name(name):
    """Module of a named cell from its instance path alone."""
    match = LANE_NAME.fullmatch(name)
    parts = (match.group(2) if match else name).split(".")
    for part in reversed(parts[:-1]):
        if part in INSTANCE_MODULES:
            return INSTANCE_MODULES[part]
    return "dbr_lane" if match else "dbr"


def owner_of_named(name, cell):
    sources = {os.path.basename(item.split(":")[0])
               for item in cell["attributes"].get("src", "").split("|") if item}
    modules = {source[:-2] for source in sources if source.endswith(".v")}
    module = modules.pop() if len(modules) == 1 else None
    if module is None or module in WRAPPERS or module not in LANE_UNITS | TOP_UNITS:
        module = module_of_name(name)
    if module in TOP_UNITS:
        return (None, TOP_UNITS[module])
    match = LANE_NAME.fullmatch(name)
    if not match:
        fail(f"lane unit {module} on {name}, which names no lane")
    return (int(match.group(1)), LANE_UNITS[module])


def merge(first, second):
    if first is None:
        return second
    if second is None or first == second:
        return first
    if first[0] is not None and first[0] == second[0]:
        return (first[0], LANE_OTHER)
    return (None, SHARED)


def attribute(cells):
    """Owner of every cell: (lane or None, unit)."""
    drivers = {}
    loads = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            direction = cell["port_directions"].get(port)
            if direction is None:
                fail(f"no direction for {cell['type']}.{port}")
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if direction == "output":
                    drivers[bit] = name
                else:
                    loads.setdefault(bit, []).append(name)

    owner = {name: owner_of_named(name, cell)
             for name, cell in cells.items() if not UNNAMED.fullmatch(name)}

    def neighbours(name, forward):
        cell = cells[name]
        for port, bits in cell["connections"].items():
            is_output = cell["port_directions"][port] == "output"
            if is_output != forward:
                continue
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if forward:
                    yield from loads.get(bit, [])
                elif bit in drivers:
                    yield drivers[bit]

    # Sinks first, then sources for logic that the sinks leave shared
    def cone_owner(forward):
        result = {}
        for start in cells:
            if start in owner or start in result:
                continue
            stack = [(start, iter(set(neighbours(start, forward))))]
            on_stack = {start}
            result[start] = None
            while stack:
                name, pending = stack[-1]
                advanced = False
                for other in pending:
                    if other in owner:
                        result[name] = merge(result[name], owner[other])
                    elif other in on_stack:
                        fail(f"combinational loop through {other}")
                    elif other in result:
                        result[name] = merge(result[name], result[other])
                    else:
                        result[other] = None
                        on_stack.add(other)
                        stack.append((other, iter(set(neighbours(other, forward)))))
                        advanced = True
                        break
                if not advanced:
                    stack.pop()
                    on_stack.discard(name)
                    if stack:
                        parent = stack[-1][0]
                        result[parent] = merge(result[parent], result[name])
        return result

    by_sinks = cone_owner(forward=True)
    by_sources = None
    for name, found in by_sinks.items():
        if found is None or found == (None, SHARED):
            if by_sources is None:
                by_sources = cone_owner(forward=False)
            source = by_sources.get(name)
            if source is not None and source != (None, SHARED):
                found = source
            owner[name] = found or (None, SHARED)
        else:
            owner[name] = found
    return owner


def tabulate(cells, owner, areas):
    rows = {}
    sram = {"cells": 0, "area": 0.0}
    left_out = {"buffers": 0, "ties": 0}
    for name, cell in cells.items():
        kind = cell["type"]
        if kind not in areas:
            fail(f"no area for {kind}")
        if kind.startswith("RM_IHPSG13"):
            sram["cells"] += 1
            sram["area"] += areas[kind]
            continue
        if re.fullmatch(r"sg13g2_buf_\d+", kind):
            left_out["buffers"] += 1
            continue
        if kind in ("sg13g2_tiehi", "sg13g2_tielo"):
            left_out["ties"] += 1
            continue
        lane, unit = owner[name]
        row = rows.setdefault(unit, {"cells": 0, "flops": 0, "area": 0.0, "lanes": {}})
        row["cells"] += 1
        row["area"] += areas[kind]
        if kind.startswith("sg13g2_df") or kind.startswith("sg13g2_sdf"):
            row["flops"] += 1
        if lane is not None:
            row["lanes"][lane] = row["lanes"].get(lane, 0) + 1
    return rows, sram, left_out


def render(rows, sram, left_out, netlist_label):
    def line(label, cells, flops, area):
        return [f"   * - {label}", f"     - {cells:,}", f"     - {flops:,}", f"     - {area:,.0f}"]

    lane_rows = [unit for unit in LANE_UNITS.values() if unit in rows]
    top_rows = list(dict.fromkeys(unit for unit in TOP_UNITS.values() if unit in rows))
    if SHARED in rows:
        top_rows.append(SHARED)
    unknown = set(rows) - set(lane_rows) - set(top_rows)
    if unknown:
        fail(f"rows without a place in the table: {sorted(unknown)}")

    def total(units, key):
        return sum(rows[unit][key] for unit in units)

    lanes = {}
    for unit in lane_rows:
        for lane, count in rows[unit]["lanes"].items():
            lanes[lane] = lanes.get(lane, 0) + count
    every = lane_rows + top_rows

    intro = f"The table below counts {netlist_label}. Each lane row is summed over the four lanes."
    text = [BEGIN, ""] + textwrap.wrap(intro, 76) + ["",
            ".. list-table:: Synthesized size by unit",
            "   :header-rows: 1", "",
            "   * - unit", "     - cells", "     - flip-flops", "     - area (um2)"]
    for unit in lane_rows:
        text += line(unit, rows[unit]["cells"], rows[unit]["flops"], rows[unit]["area"])
    text += line("four lanes", total(lane_rows, "cells"), total(lane_rows, "flops"), total(lane_rows, "area"))
    for unit in top_rows:
        text += line(unit, rows[unit]["cells"], rows[unit]["flops"], rows[unit]["area"])
    text += line("standard cells", total(every, "cells"), total(every, "flops"), total(every, "area"))
    text += line("SRAMs", sram["cells"], 0, sram["area"])
    closing = ("Lanes 0 to 3 hold " + ", ".join(f"{lanes[lane]:,}" for lane in sorted(lanes))
               + f" cells. The counts leave out the {left_out['buffers']:,} buffers that the"
               + f" floorplan removes and the {left_out['ties']} tie cells.")
    text += [""] + textwrap.wrap(closing, 76) + ["", END]
    return text


def update_spec(path, text):
    with open(path) as handle:
        lines = handle.read().split("\n")
    if BEGIN not in lines or END not in lines:
        fail(f"{path} has no table markers")
    first = lines.index(BEGIN)
    last = lines.index(END)
    if last < first:
        fail(f"{path}: table markers out of order")
    lines[first:last + 1] = text
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--label", default="the synthesized netlist")
    parser.add_argument("--spec", default=None)
    options = parser.parse_args()

    areas = read_areas(options.liberty)
    cells = read_netlist(options.netlist, options.liberty)
    if not cells:
        fail(f"no cells in {options.netlist}")
    owner = attribute(cells)
    rows, sram, left_out = tabulate(cells, owner, areas)

    counted = sum(row["cells"] for row in rows.values())
    if counted + sram["cells"] + left_out["buffers"] + left_out["ties"] != len(cells):
        fail(f"{counted} cells in the table do not add up to the netlist's {len(cells)}")

    with open(options.netlist, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    label = f"{options.label}, whose SHA-256 begins {digest[:16]}"
    text = render(rows, sram, left_out, label)
    print("\n".join(text))
    if options.spec:
        update_spec(options.spec, text)


if __name__ == "__main__":
    main()
