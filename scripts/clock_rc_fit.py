#!/usr/bin/env python3
# ===========================================================================
# clock_rc_fit.py : estimated against extracted clock arrivals
# ===========================================================================
import re
import statistics
import sys


def load(path):
    arrivals = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"clock_rc_fit: unread line in {path}: {line.rstrip()}")
            arrivals[(fields[0], fields[1])] = float(fields[2])
    if not arrivals:
        sys.exit(f"clock_rc_fit: no arrivals in {path}")
    return arrivals


def group(pin):
    if "u_macro" in pin:
        return "SRAM"
    match = re.match(r"g_lane\\?\[\d\\?\]\.u_lane\.(\w+)", pin)
    if not match:
        return "shared"
    if match.group(1) in ("u_delay", "u_phase"):
        return "evaluators"
    if match.group(1).startswith("shadow"):
        return "shadow"
    return "lane"


extracted = load(sys.argv[1])
print(f"{'estimate':12} {'corner':6} {'mean':>7} {'sd':>6}  mean error by group (ns)")
for path in sys.argv[2:]:
    estimated = load(path)
    name = re.sub(r".*arrivals_(.*)\.txt$", r"\1", path)
    for corner in ("slow", "fast"):
        errors = {}
        for key, value in estimated.items():
            if key[0] == corner and key in extracted:
                errors.setdefault(group(key[1]), []).append(value - extracted[key])
        every = [error for values in errors.values() for error in values]
        if not every:
            sys.exit(f"clock_rc_fit: no common sinks in {path}")
        by_group = "  ".join(f"{key} {statistics.mean(values):+.3f}" for key, values in sorted(errors.items()))
        print(f"{name:12} {corner:6} {statistics.mean(every):+7.3f} {statistics.pstdev(every):6.3f}  {by_group}")
