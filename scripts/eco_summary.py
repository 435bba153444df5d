#!/usr/bin/env python3
"""Figures of a metal-only ECO against its base: nets rerouted, cells touched, timing and run times."""
import argparse
import re
import sys

CHECKS = ("setup", "hold")
CORNERS = ("slow", "fast")


class BadInput(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise BadInput("%s: %s" % (path, error.strerror))


def def_sections(path):
    """{net: routing statement} and {component: master and place} of a DEF."""
    text = read(path)
    sections = {}
    for name in ("COMPONENTS", "NETS"):
        found = re.search(r"^%s \d+ ;$(.*?)^END %s$" % (name, name), text, re.M | re.S)
        if not found:
            raise BadInput("%s: no %s section" % (path, name))
        statements = {}
        for statement in found.group(1).split(" ;")[:-1]:
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                raise BadInput("%s: unreadable %s statement: %s" % (path, name, statement.strip()[:80]))
            body = " ".join(words[2:])
            if name == "NETS":
                # the pins of a net are compared apart from its wires
                pins, _, wires = body.partition("+ ROUTED")
                body = (pins.strip(), wires.strip())
            statements[words[1]] = body
        sections[name] = statements
    return sections


def slacks(path):
    text = read(path)
    figures = {}
    for check in CHECKS:
        found = re.search(r"^%s, corner (\w+): worst slack (\S+) ns, total negative slack (\S+) ns, (\d+) endpoints failing"
                          % check, text, re.M)
        if not found:
            raise BadInput("%s: no %s summary line" % (path, check))
        figures[check] = (found.group(1), float(found.group(2)), float(found.group(3)), int(found.group(4)))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--base-timing", nargs=2, required=True, metavar=("SLOW", "FAST"))
    parser.add_argument("--eco-timing", nargs=2, required=True, metavar=("SLOW", "FAST"))
    parser.add_argument("--stage", required=True, help="report of the ECO stage")
    parser.add_argument("--times", required=True, help="wall time of each make step")
    args = parser.parse_args()

    try:
        base, eco = def_sections(args.base_def), def_sections(args.eco_def)
        stage = read(args.stage)
        times = read(args.times)
        timing = {}
        for side, paths in (("base", args.base_timing), ("eco", args.eco_timing)):
            for corner, path in zip(CORNERS, paths):
                figures = slacks(path)
                if any(figures[check][0] != corner for check in CHECKS):
                    raise BadInput("%s: not a report of corner %s" % (path, corner))
                timing[side, corner] = figures
    except BadInput as error:
        print("eco_summary.py: %s" % error, file=sys.stderr)
        return 1

    nets_before, nets_after = base["NETS"], eco["NETS"]
    rewired = sorted(net for net in nets_before.keys() | nets_after.keys()
                     if nets_before.get(net, ("", ""))[0] != nets_after.get(net, ("", ""))[0])
    rerouted = sorted(net for net in nets_before.keys() | nets_after.keys()
                      if nets_before.get(net, ("", ""))[1] != nets_after.get(net, ("", ""))[1])
    cells_before, cells_after = base["COMPONENTS"], eco["COMPONENTS"]
    added = sorted(cells_after.keys() - cells_before.keys())
    removed = sorted(cells_before.keys() - cells_after.keys())
    changed = sorted(name for name in cells_before.keys() & cells_after.keys() if cells_before[name] != cells_after[name])

    print("ECO against its base, from the final DEFs")
    print("  nets with new pins        %d  %s" % (len(rewired), " ".join(rewired[:12])))
    print("  nets rerouted             %d  %s" % (len(rerouted), " ".join(rerouted[:12])))
    print("  cells added               %d  %s" % (len(added), " ".join(added[:12])))
    print("  cells removed             %d  %s" % (len(removed), " ".join(removed[:12])))
    print("  cells moved or resized    %d  %s" % (len(changed), " ".join(changed[:12])))
    print()
    print("timing with extracted parasitics, one corner a session (worst slack, total negative slack in ns)")
    print("  %-6s %-6s %18s %18s" % ("check", "corner", "base", "eco"))
    for check in CHECKS:
        for corner in CORNERS:
            cells = ["%8.3f %8.3f" % timing[side, corner][check][1:3] for side in ("base", "eco")]
            print("  %-6s %-6s %18s %18s" % (check, corner, *cells))
    print()
    print("ECO stage")
    for line in stage.splitlines():
        if re.match(r"(connect|new net|step|antenna|cells added|\d+ nets touched)", line):
            print("  " + line)
    print()
    print("make steps, wall time")
    for line in times.splitlines():
        print("  " + line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
