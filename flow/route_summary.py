#!/usr/bin/env python3
"""Figures of the global or detailed route, read from the flow's logs and reports.

Exits 1 when a figure can't be found, and when the route leaves overflow,
router violations or antenna violations, or a global route misses setup by
more than --least-slack.
"""
import argparse
import pathlib
import re
import sys


def last_match(pattern, text, name):
    matches = re.findall(pattern, text, re.MULTILINE)
    if not matches:
        raise LookupError(f"no {name} found")
    return matches[-1]


def elapsed_seconds(text, name):
    value = last_match(r"^Elapsed time: ([0-9:.]+)\[h:\]min:sec", text, f"run time of {name}")
    seconds = 0.0
    for part in value.split(":"):
        seconds = seconds * 60 + float(part)
    return seconds


def antennas(text):
    nets = int(last_match(r"ANT-0002\] Found (\d+) net violations", text, "antenna net count"))
    pins = int(last_match(r"ANT-0001\] Found (\d+) pin violations", text, "antenna pin count"))
    return nets, pins


def global_route(logs, reports, least_slack):
    log = (logs / "5_1_grt.log").read_text()
    report = (reports / "5_global_route.rpt").read_text()
    total = last_match(r"^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", log,
                       "final congestion report")
    nets, pins = antennas(log)
    diodes = sum(int(count) for count in re.findall(r"GRT-0015\] Inserted (\d+) diodes", log))
    if re.search(r"No hold violations found", log):
        hold = "no hold violations found"
    else:
        hold = float(last_match(r"^\s*final \|\s*\d+ \|\s*\d+ \|\s*\d+ \|\s*[-+0-9.]+% \|\s*([-0-9.]+) \|", log,
                                "hold repair table"))
    figures = {
        "overflow (gcell edges over capacity)": int(total[2]),
        "setup worst slack, ns": float(last_match(r"^worst slack max ([-0-9.]+)", report, "worst slack")),
        "setup total negative slack, ns": float(last_match(r"^tns max ([-0-9.]+)", report, "tns")),
        "hold repair, worst slack at its end, ns": hold,
        "antenna diodes inserted": diodes,
        "antenna violations (nets, pins)": (nets, pins),
        "run time, s": elapsed_seconds(log, "global route"),
    }
    failures = []
    if figures["overflow (gcell edges over capacity)"] > 0:
        failures.append("overflow")
    if nets > 0 or pins > 0:
        failures.append("antenna violations")
    if figures["setup worst slack, ns"] < least_slack:
        failures.append(f"setup slack under {least_slack} ns")
    return figures, failures


def detailed_route(logs, reports):
    log = (logs / "5_2_route.log").read_text()
    fill = (logs / "5_3_fillcell.log").read_text()
    violations = int(last_match(r"DRT-0199\]\s+Number of violations = (\d+)", log, "router violation count"))
    nets, pins = antennas(log)
    figures = {
        "router violations": violations,
        "antenna violations (nets, pins)": (nets, pins),
        "wire length, um": int(last_match(r"^Total wire length = (\d+) um", log, "wire length")),
        "vias": int(last_match(r"^Total number of vias = (\d+)", log, "via count")),
        "fill cells": int(last_match(r"DPL-0001\] Placed (\d+) filler instances", fill, "fill cell count")),
        "run time of detailed route, s": elapsed_seconds(log, "detailed route"),
        "run time of fill, s": elapsed_seconds(fill, "fill"),
    }
    failures = []
    if violations > 0:
        failures.append("router violations")
    if nets > 0 or pins > 0:
        failures.append("antenna violations")
    return figures, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--stage", choices=["grt", "route"], required=True)
    parser.add_argument("--logs", type=pathlib.Path, required=True)
    parser.add_argument("--reports", type=pathlib.Path, required=True)
    parser.add_argument("--least-slack", type=float, default=-0.1,
                        help="setup slack in ns below which the global route is not taken further")
    args = parser.parse_args()

    try:
        if args.stage == "grt":
            figures, failures = global_route(args.logs, args.reports, args.least_slack)
        else:
            figures, failures = detailed_route(args.logs, args.reports)
    except (LookupError, OSError) as error:
        print(f"route summary: {error}", file=sys.stderr)
        return 1

    for name, value in figures.items():
        if isinstance(value, tuple):
            value = ", ".join(str(item) for item in value)
        print(f"{name:45s} {value}")
    if failures:
        print(f"route summary: {', '.join(failures)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
