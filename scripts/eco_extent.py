#!/usr/bin/env python3
"""Holds a metal-only ECO's final DEF to its base's final DEF and to the patch.

A net is named by the patch when a 'net' or 'connect' line names it, or when
a connected pin leaves it in the base (the tie net of a spare input, the old
net of a moved load).
"""

import argparse
import re
import sys
from collections import Counter

ALLOWED_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"}
HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID"}
TEXT_SECTIONS = {"PROPERTYDEFINITIONS", "NONDEFAULTRULES", "BLOCKAGES", "REGIONS", "GROUPS", "STYLES", "FILLS", "SCANCHAINS"}
STATEMENT_SECTIONS = {"VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"}
REQUIRED_SECTIONS = ["DIEAREA", "ROW", "VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"]
ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
PATH_OPTIONS = {"SHAPE", "MASK", "STYLE", "TAPERRULE"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class Unparsed(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class Def:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.die_area = []
        self.rows = []
        self.tracks = []
        self.comments = 0
        self.text_sections = {}
        self.sections = {}
        self.read()

    def read(self):
        try:
            with open(self.path, encoding="latin-1") as stream:
                lines = stream.read().split("\n")
        except OSError as error:
            raise Unparsed(f"{self.path}: {error.strerror}")
        number = 0
        ended = False
        while number < len(lines):
            line = lines[number].strip()
            number += 1
            if not line:
                continue
            if ended:
                raise Unparsed(f"{self.path}:{number}: text after END DESIGN")
            if line.startswith("#"):
                self.comments += 1
                continue
            keyword = line.split(None, 1)[0]
            if line == "END DESIGN":
                ended = True
            elif keyword in HEADER_STATEMENTS and line.endswith(";"):
                if keyword == "DIEAREA":
                    self.die_area.append(" ".join(line.split()))
                elif keyword == "ROW":
                    self.rows.append(" ".join(line.split()))
                elif keyword in ("TRACKS", "GCELLGRID"):
                    self.tracks.append(" ".join(line.split()))
                else:
                    self.header.append(" ".join(line.split()))
            elif keyword in TEXT_SECTIONS or keyword in STATEMENT_SECTIONS:
                number = self.read_section(keyword, line, lines, number)
            else:
                raise Unparsed(f"{self.path}:{number}: unparsed line: {line[:80]}")
        if not ended:
            raise Unparsed(f"{self.path}: no END DESIGN line")
        found = {"DIEAREA": self.die_area, "ROW": self.rows, **self.sections}
        missing = [name for name in REQUIRED_SECTIONS if not found.get(name)]
        if missing:
            raise Unparsed(f"{self.path}: no {', '.join(missing)} section")

    def read_section(self, keyword, opening, lines, number):
        if keyword in self.sections or keyword in self.text_sections:
            raise Unparsed(f"{self.path}:{number}: second {keyword} section")
        words = opening.split()
        declared = None
        if keyword != "PROPERTYDEFINITIONS":
            if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                raise Unparsed(f"{self.path}:{number}: unparsed section start: {opening[:80]}")
            declared = int(words[1])
        statements = {}
        text = []
        current = []
        start = number
        while True:
            if number >= len(lines):
                raise Unparsed(f"{self.path}:{start}: {keyword} section has no END")
            line = lines[number].strip()
            number += 1
            if line == f"END {keyword}":
                break
            if not line:
                continue
            if not current and keyword in STATEMENT_SECTIONS and not line.startswith("- "):
                raise Unparsed(f"{self.path}:{number}: unparsed line in {keyword}: {line[:80]}")
            current.append(line)
            if line.endswith(";"):
                statement = " ".join(" ".join(current).split())
                current = []
                text.append(statement)
                if keyword in STATEMENT_SECTIONS:
                    name = unescape(statement.split()[1])
                    if name in statements:
                        raise Unparsed(f"{self.path}:{number}: {keyword} names {name} twice")
                    statements[name] = statement
        if current:
            raise Unparsed(f"{self.path}:{number}: statement in {keyword} not ended by ';'")
        if keyword in STATEMENT_SECTIONS:
            if declared is not None and declared != len(statements):
                raise Unparsed(f"{self.path}: {keyword} declares {declared} and holds {len(statements)}")
            self.sections[keyword] = statements
        else:
            if declared is not None and keyword != "NONDEFAULTRULES" and declared != len(text):
                raise Unparsed(f"{self.path}: {keyword} declares {declared} and holds {len(text)}")
            self.text_sections[keyword] = text
        return number


def parse_net(statement, where):
    """Pins as (instance, pin) pairs, wire paths as token strings, other options as text."""
    tokens = statement.split()
    if tokens[0] != "-" or tokens[-1] != ";":
        raise Unparsed(f"{where}: unparsed net statement")
    tokens = tokens[2:-1]
    pins = Counter()
    position = 0
    while position < len(tokens) and tokens[position] == "(":
        end = tokens.index(")", position)
        group = tokens[position + 1:end]
        if len(group) == 4 and group[2:] == ["+", "SYNTHESIZED"]:
            group = group[:2]
        if len(group) != 2:
            raise Unparsed(f"{where}: unparsed connection {' '.join(group)}")
        pins[(unescape(group[0]), unescape(group[1]))] += 1
        position = end + 1
    paths = Counter()
    options = []
    path = None
    while position < len(tokens):
        token = tokens[position]
        if token == "NEW" or (token == "+" and position + 1 < len(tokens) and tokens[position + 1] in ROUTE_KEYWORDS):
            if path:
                paths[" ".join(path)] += 1
            if token == "NEW":
                path = [tokens[position + 1]] if position + 1 < len(tokens) else []
                position += 2
            else:
                path = [tokens[position + 1], tokens[position + 2]]
                position += 3
            continue
        if token == "+" and path is not None and position + 1 < len(tokens) and tokens[position + 1] in PATH_OPTIONS:
            path += tokens[position:position + 3]
            position += 3
            continue
        if token == "+":
            if path:
                paths[" ".join(path)] += 1
            path = None
            option = [token]
            position += 1
            while position < len(tokens) and tokens[position] != "+":
                option.append(tokens[position])
                position += 1
            options.append(" ".join(option))
            continue
        if path is None:
            raise Unparsed(f"{where}: unparsed token {token}")
        path.append(token)
        position += 1
    if path:
        paths[" ".join(path)] += 1
    return pins, paths, options


def path_layers(path, vias, where):
    """Layers of one wire path: its routing layer and those of its vias."""
    tokens = path.split()
    if tokens[0] in ROUTE_KEYWORDS:
        tokens = tokens[1:]
    layers = {tokens[0]}
    position = 1
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            position = tokens.index(")", position) + 1
        elif token in ("RECT", "VIRTUAL"):
            position = tokens.index(")", position) + 1
        elif token == "+" or token in ("MASK", "STYLE", "TAPERRULE"):
            position += 3 if token == "+" else 2
        elif token == "TAPER" or token in ORIENTATIONS or token.lstrip("-").isdigit():
            position += 1
        else:
            if token not in vias:
                raise Unparsed(f"{where}: via {token} is defined neither in the DEF nor in the technology LEF")
            layers |= vias[token]
            position += 1
    return layers


def def_via_layers(statement):
    words = statement.split()
    layers = set()
    for index, word in enumerate(words):
        if word == "LAYERS":
            layers.update(words[index + 1:index + 4])
        elif word in ("RECT", "POLYGON") and index > 0 and words[index - 1] == "+":
            layers.add(words[index + 1])
    return layers


def lef_via_layers(path):
    vias = {}
    name = None
    try:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if name is None and words[0].upper() == "VIA" and len(words) >= 2:
                    name = words[1]
                    vias[name] = set()
                elif name is not None and words[0].upper() == "LAYER":
                    vias[name].add(words[1])
                elif name is not None and words[0].upper() == "END" and words[1:2] == [name]:
                    name = None
    except OSError as error:
        raise Unparsed(f"{path}: {error.strerror}")
    if not vias or any(not layers for layers in vias.values()):
        raise Unparsed(f"{path}: no VIA definitions with layers")
    return vias


def read_patch(path):
    created = []
    connects = []
    try:
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                if words[0] == "net" and len(words) == 2:
                    created.append(words[1])
                elif words[0] == "connect" and len(words) == 4:
                    connects.append(tuple(words[1:]))
                else:
                    raise Unparsed(f"{path}:{number}: neither 'net NAME' nor 'connect INSTANCE PIN NET': {line.strip()}")
    except OSError as error:
        raise Unparsed(f"{path}: {error.strerror}")
    if not created and not connects:
        raise Unparsed(f"{path}: no change")
    return created, connects


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, passed, name, detail):
        self.failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")

    def note(self, text):
        print(f"     {text}")


def compare_list(report, name, base, eco):
    if base == eco:
        report.item(True, name, f"{len(base)} compared, unchanged")
        return
    changed = sum(1 for left, right in zip(base, eco) if left != right) + abs(len(base) - len(eco))
    report.item(False, name, f"{len(base)} in the base, {len(eco)} in the ECO, {changed} differ")
    for left, right in zip(base, eco):
        if left != right:
            report.note(f"base: {left[:100]}")
            report.note(f"eco:  {right[:100]}")
            break


def compare_statements(report, name, base, eco, allowed_new=()):
    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    changed = sorted(key for key in set(base) & set(eco) if base[key] != eco[key])
    unexpected = [key for key in added if key not in allowed_new]
    passed = not unexpected and not removed and not changed
    report.item(passed, name, f"{len(base)} compared, {len(changed)} changed, {len(added)} added, {len(removed)} removed")
    for key in (unexpected + removed + changed)[:10]:
        report.note(f"{key}: base {base.get(key, 'none')[:90]} / eco {eco.get(key, 'none')[:90]}")
    return added


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--tech-lef", required=True)
    arguments = parser.parse_args()

    report = Report()
    try:
        created, connects = read_patch(arguments.patch)
        lef_vias = lef_via_layers(arguments.tech_lef)
        base = Def(arguments.base_def)
        eco = Def(arguments.eco_def)
    except Unparsed as error:
        print(f"FAIL unreadable input: {error}")
        print("eco extent: FAIL")
        return 2
    print(f"base {arguments.base_def}\neco  {arguments.eco_def}\npatch {arguments.patch}: "
          f"{len(created)} net lines, {len(connects)} connect lines\n")

    # nets named by the patch
    base_nets = base.sections["NETS"]
    eco_nets = eco.sections["NETS"]
    base_pin_net = {}
    connected = {(instance, pin) for instance, pin, net in connects}
    patterns = [re.compile(r"\( " + "".join("\\\\?" + re.escape(char) for char in instance) + " ")
                for instance in {instance for instance, pin in connected}]
    try:
        for net, statement in base_nets.items():
            if any(pattern.search(statement) for pattern in patterns):
                pins, paths, options = parse_net(statement, f"{arguments.base_def} net {net}")
                for key in pins:
                    if key in connected:
                        base_pin_net[key] = net
    except Unparsed as error:
        report.item(False, "base nets", str(error))
    patch_nets = sorted(set(created) | {net for instance, pin, net in connects})
    left_nets = {}
    for instance, pin, net in connects:
        old = base_pin_net.get((instance, pin))
        if old is not None and old != net:
            left_nets.setdefault(old, []).append(f"{instance}/{pin}")
    print(f"nets named by the patch lines   {len(patch_nets)}  {' '.join(patch_nets)}")
    print(f"nets left by connected pins     {len(left_nets)}  "
          + " ".join(f"{net} ({', '.join(pins)}{', also in a patch line' if net in patch_nets else ''})"
                     for net, pins in sorted(left_nets.items())))
    for instance, pin, net in connects:
        print(f"  {instance}/{pin}: base net {base_pin_net.get((instance, pin), 'none')}, patch net {net}")
    named = set(patch_nets) | set(left_nets)
    print()

    # floorplan and header
    compare_list(report, "header statements", base.header, eco.header)
    compare_list(report, "die area", base.die_area, eco.die_area)
    compare_list(report, "rows", base.rows, eco.rows)
    compare_list(report, "tracks and GCell grid", base.tracks, eco.tracks)
    for section in sorted(set(base.text_sections) | set(eco.text_sections)):
        compare_list(report, f"{section.lower()} section", base.text_sections.get(section, []), eco.text_sections.get(section, []))

    # vias may only be added, and only where a named net uses them
    new_vias = compare_statements(report, "via definitions", base.sections["VIAS"], eco.sections["VIAS"],
                                  allowed_new=set(eco.sections["VIAS"]) - set(base.sections["VIAS"]))
    if new_vias:
        report.note(f"new via definitions, held to the layers of the named nets below: {' '.join(new_vias)}")
    vias = dict(lef_vias)
    for name, statement in eco.sections["VIAS"].items():
        vias[name] = def_via_layers(statement)

    # cells, pins and the power grid
    compare_statements(report, "components (cell, master, place, orientation, status)",
                       base.sections["COMPONENTS"], eco.sections["COMPONENTS"])
    compare_statements(report, "pins", base.sections["PINS"], eco.sections["PINS"])
    compare_statements(report, "special nets (pins and shapes)", base.sections["SPECIALNETS"], eco.sections["SPECIALNETS"])

    # nets the patch does not name
    compared = 0
    text_equal = 0
    differing = []
    for net, statement in base_nets.items():
        if net in named:
            continue
        compared += 1
        other = eco_nets.get(net)
        if other == statement:
            text_equal += 1
            continue
        if other is None:
            differing.append(f"{net}: removed")
            continue
        try:
            left = parse_net(statement, f"base net {net}")
            right = parse_net(other, f"eco net {net}")
        except Unparsed as error:
            differing.append(str(error))
            continue
        if left != right:
            parts = [kind for kind, a, b in zip(("pins", "wires", "options"), left, right) if a != b]
            differing.append(f"{net}: {' and '.join(parts)} changed")
    added_nets = sorted(set(eco_nets) - set(base_nets) - named)
    differing += [f"{net}: added" for net in added_nets]
    report.item(not differing, "nets not named by the patch",
                f"{compared} compared, {compared - text_equal} differ in text, {len(differing)} changed or added")
    for line in differing[:10]:
        report.note(line)

    # named nets: which changed, and the layers of their changed wires
    changed = []
    rerouted = []
    layers = Counter()
    offending = []
    notes = []
    moves_in = Counter()
    moves_out = Counter()
    for net in sorted(named):
        left = base_nets.get(net)
        right = eco_nets.get(net)
        try:
            base_pins, base_paths, base_options = parse_net(left, f"base net {net}") if left else (Counter(), Counter(), [])
            eco_pins, eco_paths, eco_options = parse_net(right, f"eco net {net}") if right else (Counter(), Counter(), [])
        except Unparsed as error:
            report.item(False, f"named net {net}", str(error))
            continue
        gained = eco_pins - base_pins
        lost = base_pins - eco_pins
        for key in gained:
            moves_in[(key, net)] += gained[key]
        for key in lost:
            moves_out[key] += lost[key]
        wire_changes = (eco_paths - base_paths) + (base_paths - eco_paths)
        if gained or lost or wire_changes or base_options != eco_options:
            changed.append(net)
        if wire_changes:
            rerouted.append(net)
        for path in wire_changes:
            try:
                path_set = path_layers(path, vias, f"net {net}")
            except Unparsed as error:
                offending.append(str(error))
                continue
            for layer in path_set:
                layers[layer] += wire_changes[path]
            if not path_set <= ALLOWED_LAYERS:
                offending.append(f"{net}: {path[:80]} on {' '.join(sorted(path_set - ALLOWED_LAYERS))}")
        state = "new" if left is None else "removed" if right is None else "kept"
        notes.append(f"{net} ({state}): pins +{sum(gained.values())} -{sum(lost.values())}, "
                    f"wire paths {sum(base_paths.values())} -> {sum(eco_paths.values())}, "
                    f"{sum((base_paths - eco_paths).values())} removed, {sum((eco_paths - base_paths).values())} added"
                    + ("" if base_options == eco_options else
                       f", options {' '.join(base_options) or 'none'} -> {' '.join(eco_options) or 'none'}"))
    report.item(not offending, "changed wires of named nets",
                f"{len(named)} named, {len(changed)} changed, {len(rerouted)} rerouted, changed paths by layer "
                + (" ".join(f"{layer} {count}" for layer, count in sorted(layers.items())) or "none"))
    for line in notes + offending[:10]:
        report.note(line)

    # pin moves against the patch
    final_net = {}
    for instance, pin, net in connects:
        final_net[(instance, pin)] = net
    expected_in = Counter({(key, net): 1 for key, net in final_net.items() if base_pin_net.get(key) != net})
    unlisted_in = moves_in - expected_in
    missing_in = expected_in - moves_in
    unlisted_out = Counter({key: count for key, count in moves_out.items() if key not in final_net})
    problems = [f"{key[0]}/{key[1]} joined {net} unlisted" for key, net in unlisted_in] \
        + [f"{key[0]}/{key[1]} is not on {net}" for key, net in missing_in] \
        + [f"{key[0]}/{key[1]} left its net unlisted" for key in unlisted_out]
    report.item(not problems, "pin moves against the patch",
                f"{sum(moves_in.values())} pins joined a named net, {len(expected_in)} listed by the patch")
    for line in problems[:10]:
        report.note(line)

    print(f"eco extent: {'FAIL' if report.failures else 'PASS'} ({report.failures} items failed)")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
