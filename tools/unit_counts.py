#!/usr/bin/env python3
"""Cells, registers and area of each unit from a synthesis log with the units kept apart."""
import re
import sys

# unit, modules whose counts it takes, in the order of the data flow
UNITS = [
    ("register port", ["register_port"]),
    ("strip queue", ["strip_queue"]),
    ("clusterer", ["clusterer"]),
    ("line buffer", ["line_buffer", "luma_writer"]),
    ("read scheduler", ["read_scheduler"]),
    ("window arrays", ["window_array"]),
    ("window loaders", ["window_loader"]),
    ("interpolators", ["interpolator"]),
    ("SAD trees", ["sad_tree"]),
    ("matcher, rest", ["matcher"]),
    ("occlusion unit", ["occlusion"]),
    ("assigner", ["assigner", "east_queue"]),
    ("top", ["lva"]),
]
REGISTER = re.compile(r"sg13g2_(s?dfrbp|sdfbbp|dfrbpq)")
MACRO = re.compile(r"RM_IHPSG13")


def read(path):
    modules = {}
    name = None
    for line in open(path):
        heading = re.match(r"=== (.+) ===", line)
        if heading:
            name = heading.group(1)
            modules[name] = {"cells": 0, "registers": 0, "area": 0.0, "macros": 0, "macro_area": 0.0}
            continue
        if name is None:
            continue
        fields = line.split()
        if len(fields) == 3 and fields[2] == "cells" and fields[0].isdigit():
            modules[name]["cells"] = int(fields[0])
            modules[name]["area"] = float(fields[1])
        elif len(fields) == 3 and fields[0].isdigit() and fields[2].startswith(("sg13g2_", "RM_")):
            count = int(fields[0])
            if REGISTER.match(fields[2]):
                modules[name]["registers"] += count
            if MACRO.match(fields[2]):
                modules[name]["macros"] += count
                modules[name]["macro_area"] += float(fields[1])
        elif line.startswith("Chip area for module") or line.strip().startswith("of which"):
            continue
    if not modules:
        sys.exit(f"{path}: no module report found")
    return modules


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: unit_counts.py SYNTH_LOG PLANNED_CELLS")
    modules = read(sys.argv[1])
    planned = int(sys.argv[2])
    rows = []
    seen = set()
    for unit, bases in UNITS:
        total = {"cells": 0, "registers": 0, "area": 0.0, "instances": 0}
        for name, figures in modules.items():
            base = re.sub(r"\$\d+$", "", name)
            if base in bases:
                seen.add(name)
                total["cells"] += figures["cells"] - figures["macros"]
                total["registers"] += figures["registers"]
                total["area"] += figures["area"] - figures["macro_area"]
                total["instances"] += 1
        if total["instances"] == 0:
            sys.exit(f"no module of unit '{unit}' in the log")
        rows.append((unit, total))
    left = [name for name in modules if name not in seen and name != "design hierarchy"]
    if left:
        sys.exit(f"modules in no unit: {', '.join(left)}")
    cells = sum(total["cells"] for _, total in rows)
    whole = modules.get("design hierarchy")
    if whole is None:
        sys.exit("no report of the whole design in the log")
    if cells != whole["cells"] - whole["macros"]:
        sys.exit(f"the units add up to {cells} cells, the design has {whole['cells'] - whole['macros']}")
    excess = cells - planned
    print(f"{'unit':<16} {'cells':>7} {'registers':>9} {'area um2':>10} {'share':>6} {'excess':>7}")
    for unit, total in rows:
        share = total["cells"] / cells
        print(f"{unit:<16} {total['cells']:>7} {total['registers']:>9} {total['area']:>10.0f}"
              f" {100 * share:>5.1f}% {excess * share:>7.0f}")
    registers = sum(total["registers"] for _, total in rows)
    area = sum(total["area"] for _, total in rows)
    print(f"{'total':<16} {cells:>7} {registers:>9} {area:>10.0f} {100.0:>5.1f}% {excess:>7}")
    print(f"planned size {planned}, standard cells only (macros left out)")


if __name__ == "__main__":
    main()
