#!/usr/bin/env python3
"""Derive the fixed outline from the areas that flow/start_utilization.tcl measures.

The die is a 1.6 to 1 rectangle whose core lies about 20 um inside it and holds the
standard cells (every register counted as its scan flop) and the macros at 53%
starting utilization. The core's origin and size are whole sites and rows, and an
outline whose rounding leaves it more than 0.5 percentage points from 53% is refused.
"""
import argparse
import math
import re
import sys

SITE = 0.48
ROW = 3.78
ASPECT = 1.6
MARGIN = 20.0
UTILIZATION = 0.53
WINDOW = 0.005


def measured_areas(path):
    cell_area = macro_area = None
    for line in open(path):
        found = re.match(r"standard cell area (\d+) um2, macro area (\d+) um2", line)
        if found:
            cell_area, macro_area = (float(value) for value in found.groups())
    if cell_area is None:
        sys.exit(f"{path}: no line with the standard cell and macro areas")
    return cell_area, macro_area


def outline(cell_area, macro_area, utilization):
    needed = (cell_area + macro_area) / utilization
    # (ASPECT * h - 2 * MARGIN) * (h - 2 * MARGIN) = needed, solved for the die height h
    a = ASPECT
    b = -2 * MARGIN * (ASPECT + 1)
    c = 4 * MARGIN * MARGIN - needed
    height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    core_width = math.floor((ASPECT * height - 2 * MARGIN) / SITE + 1e-9) * SITE
    core_height = math.floor((height - 2 * MARGIN) / ROW + 1e-9) * ROW
    core_left = math.ceil(MARGIN / SITE - 1e-9) * SITE
    core_bottom = math.ceil(MARGIN / ROW - 1e-9) * ROW
    die_width = core_left + core_width + MARGIN
    die_height = core_bottom + core_height + MARGIN
    return {
        "needed": needed,
        "die": (0.0, 0.0, die_width, die_height),
        "core": (core_left, core_bottom, core_left + core_width, core_bottom + core_height),
        "core_area": core_width * core_height,
        "utilization": (cell_area + macro_area) / (core_width * core_height),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="output of flow/start_utilization.tcl")
    args = parser.parse_args()
    cell_area, macro_area = measured_areas(args.log)
    result = outline(cell_area, macro_area, UTILIZATION)
    die = result["die"]
    core = result["core"]
    print(f"# standard cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
          f"core needed {result['needed']:.0f} um2")
    print(f"# die {die[2]:.2f} x {die[3]:.2f} um ({die[2] * die[3]:.0f} um2, {die[2] / die[3]:.4f} to 1), "
          f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um ({result['core_area']:.0f} um2), "
          f"starting utilization {100 * result['utilization']:.2f}%")
    if abs(result["utilization"] - UTILIZATION) > WINDOW:
        sys.exit(f"outline.py: starting utilization {100 * result['utilization']:.2f}% is outside "
                 f"{100 * UTILIZATION:.0f}% +-{100 * WINDOW:.1f} points, no outline written")
    print("export DIE_AREA = " + " ".join(f"{value:g}" for value in die))
    print("export CORE_AREA = " + " ".join(f"{value:.2f}" for value in core))


if __name__ == "__main__":
    main()
