#!/usr/bin/env python3
# ==============================================================================
# cones.py : fan-in cones of the changed registers, for the ECO
# ==============================================================================
"""Compares the patched synthesis netlist with the release's and writes, as
Tcl lists, every register whose next state changed and the logic cone that
feeds it, for eco/eco.tcl to copy into the routed database."""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s+(\S+)\s+(\\\S+|\S+)\s+\($")
CONNECTION = re.compile(r"^\s+\.(\w+)\((.*)\),?$")
CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")
PIN = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)")
DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?\s*;")
STORAGE = re.compile(r"^\s*(ff|latch|clock_gating_integrated_cell)\b")


def fail(message):
    print(f"cones FAIL: {message}")
    sys.exit(1)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text.replace(" ", "")


def read_liberty(paths):
    """Pin directions and storage of every cell"""
    outputs = defaultdict(set)
    storage = set()
    for path in paths:
        cell = pin = None
        with open(path) as liberty:
            for line in liberty:
                match = CELL.match(line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = PIN.match(line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = DIRECTION.match(line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
                    continue
                if STORAGE.match(line) and cell:
                    storage.add(cell)
    return outputs, storage


def read_netlist(path, outputs):
    """Instances with their masters and pins, and the driver of every net"""
    cells = {}
    driver = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            if current is None:
                match = INSTANCE.match(line)
                if match and match.group(1) != "module":
                    name = net_name(match.group(2))
                    current = (name, match.group(1), {})
                continue
            match = CONNECTION.match(line)
            if match:
                current[2][match.group(1)] = net_name(match.group(2))
                continue
            if line.strip() == ");":
                name, master, pins = current
                if master not in outputs:
                    fail(f"{path}: cell {master} of {name} is in no Liberty file")
                cells[name] = (master, pins)
                for pin, net in pins.items():
                    if pin in outputs[master]:
                        driver[net] = (name, pin)
                current = None
                continue
            fail(f"{path}: unparsed line in {current[0]}: {line.strip()}")
    if current is not None:
        fail(f"{path}: instance {current[0]} never closed")
    return cells, driver


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="release's synthesis netlist")
    parser.add_argument("--patched", required=True, help="patched synthesis netlist")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--buffer", default="sg13g2_buf_1", help="ABC buffer, taken as a wire")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs, storage = read_liberty(args.liberty)
    release, _ = read_netlist(args.release, outputs)
    patched, driver = read_netlist(args.patched, outputs)

    registers = {name for name, (master, _) in patched.items() if master in storage}
    released_registers = {name for name, (master, _) in release.items() if master in storage}
    gates = {name for name in registers if "GATE" in patched[name][1] and "GCLK" in patched[name][1]}
    flops = registers - gates
    new_flops = sorted(name for name in flops - released_registers if name.endswith("_reg"))
    if not new_flops:
        fail("no new flip-flop in the patched netlist")
    missing = sorted(name for name in released_registers if name.endswith("_reg") and name not in registers)
    if missing:
        fail(f"{len(missing)} released flip-flops are gone from the patched netlist, first {missing[0]}")

    # Data inputs of a register, and the walk back through logic
    def data_pins(name):
        master, pins = patched[name]
        if name in gates:
            return ["GATE"]
        return [pin for pin in pins if pin not in outputs[master] and pin not in ("CLK", "RESET_B", "SET_B")]

    def resolve(net):
        while net in driver and patched[driver[net][0]][0] == args.buffer:
            net = patched[driver[net][0]][1]["A"]
        return net

    def walk(net, cone, leaves):
        while True:
            source = driver.get(net)
            if source is None:
                leaves.add(("port", net, ""))
                return
            name, pin = source
            master, pins = patched[name]
            if name in registers or master not in outputs or patched[name][0].startswith("RM_"):
                leaves.add(("pin", name, pin))
                return
            if master == args.buffer:
                net = pins["A"]
                continue
            if name in cone:
                return
            if master.startswith("sg13g2_tie"):
                leaves.add(("pin", name, pin))
                return
            cone.add(name)
            for input_pin, input_net in pins.items():
                if input_pin not in outputs[master]:
                    walk(input_net, cone, leaves)
            return

    def reads_new(name):
        cone, leaves = set(), set()
        for pin in data_pins(name):
            walk(patched[name][1][pin], cone, leaves)
        return any(kind == "pin" and source in new_flops for kind, source, _ in leaves)

    # Changed: the new flip-flops and every register whose cone reads one
    changed = list(new_flops)
    changed += sorted(name for name in registers - set(new_flops) if reads_new(name))

    cone, leaves = set(), set()
    endpoints = []
    for name in changed:
        for pin in data_pins(name):
            net = patched[name][1][pin]
            walk(net, cone, leaves)
            endpoints.append((name, pin, resolve(net)))

    # Clock of each new flip-flop: the port, or a gate named by its released registers
    clocks = []
    for name in new_flops:
        clock_net = patched[name][1]["CLK"]
        source = driver.get(clock_net)
        if source is None:
            siblings = sorted(other for other in flops & released_registers
                              if patched[other][1].get("CLK") == clock_net)
            clocks.append((name, "port", clock_net, siblings))
            continue
        gate = source[0]
        if gate not in gates:
            fail(f"clock of {name} comes from {gate}, neither a port nor a clock gate")
        siblings = sorted(other for other in flops & released_registers
                          if patched[other][1].get("CLK") == clock_net)
        if not siblings:
            fail(f"clock gate {gate} of {name} clocks no released flip-flop")
        clocks.append((name, "gate", gate, siblings))

    # Changed gates are named by a released register that they clock
    gate_names = {}
    for name in changed:
        if name in gates:
            gclk = patched[name][1]["GCLK"]
            siblings = sorted(other for other in flops & released_registers if patched[other][1].get("CLK") == gclk)
            if not siblings:
                fail(f"changed clock gate {name} clocks no released flip-flop")
            gate_names[name] = siblings[0]

    def tcl(text):
        return "{" + text + "}"

    with open(args.out, "w") as out:
        out.write("# Written by eco/cones.py from the patched and the release's synthesis netlists\n")
        out.write(f"set eco_patched_netlist {tcl(args.patched)}\n")
        out.write("set eco_new_flops {\n")
        for name, kind, source, siblings in clocks:
            master, pins = patched[name]
            pin_list = " ".join(f"{tcl(pin)} {tcl(resolve(net) if pin not in outputs[master] else net)}"
                                for pin, net in sorted(pins.items()))
            out.write(f"    {{{tcl(name)} {master} {kind} {tcl(source)} {{{' '.join(tcl(s) for s in siblings)}}} {{{pin_list}}}}}\n")
        out.write("}\n")
        out.write("set eco_reset_nets {\n")
        for name, kind, source, siblings in clocks:
            reset = resolve(patched[name][1]["RESET_B"])
            if reset.startswith("_"):
                fail(f"reset of {name} is the unnamed net {reset}")
            out.write(f"    {tcl(name)} {tcl(reset)}\n")
        out.write("}\n")
        out.write("set eco_endpoints {\n")
        for name, pin, net in endpoints:
            if name in new_flops:
                continue
            if name in gates:
                out.write(f"    {{gate_of {tcl(gate_names[name])} {pin} {tcl(net)}}}\n")
            else:
                out.write(f"    {{register {tcl(name)} {pin} {tcl(net)}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for name in sorted(cone):
            master, pins = patched[name]
            pin_list = " ".join(f"{tcl(pin)} {tcl(resolve(net) if pin not in outputs[master] else net)}"
                                for pin, net in sorted(pins.items()))
            out.write(f"    {{{tcl(name)} {master} {{{pin_list}}}}}\n")
        out.write("}\n")
        out.write("set eco_leaves {\n")
        for kind, source, pin in sorted(leaves):
            net = source if kind == "port" else patched[source][1][pin]
            out.write(f"    {{{kind} {tcl(source)} {tcl(pin)} {tcl(net)}}}\n")
        out.write("}\n")

    print(f"cones: {len(new_flops)} new flip-flops: {' '.join(new_flops)}")
    print(f"cones: {len(changed) - len(new_flops)} changed registers: "
          + " ".join(f"{name} ({'gate of ' + gate_names[name] if name in gates else 'flip-flop'})"
                     for name in changed if name not in new_flops))
    print(f"cones: {len(cone)} cells in the cones, {len(leaves)} leaf nets")
    for name, kind, source, siblings in clocks:
        print(f"cones: {name} clocked by {'port ' + source if kind == 'port' else 'the gate of ' + siblings[0]}")


if __name__ == "__main__":
    main()
