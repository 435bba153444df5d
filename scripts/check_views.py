#!/usr/bin/env python3
"""Reads the hand-off views back and holds them to the final layout and to the block's own timing."""
import argparse
import bisect
import os
import re
import sys

DESIGN = "lva"
PLATFORM = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME") or sys.exit(
    "check_views.py: neither PLATFORM_DIR nor FLOW_HOME is set"), "platforms", "ihp-sg13g2")
INTERFACES = ("out", "ref", "vec", "cfg")
TOLERANCE = 0.020
EDGE_TOLERANCE = 0.01

DEF_ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}

failures = []


class ViewError(Exception):
    pass


def check(condition, message):
    print(("PASS " if condition else "FAIL ") + message)
    if not condition:
        failures.append(message)


def interface(port):
    prefix = port.split("_")[0]
    return prefix if prefix in INTERFACES else None


def bit_order(name):
    found = re.match(r"(.*)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, -1)


def read_text(path):
    if not os.path.isfile(path):
        raise ViewError(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


# liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.simple = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\[ \t]*\r?\n|"((?:[^"\\]|\\.)*)"|([(){}:;,])|([^\s(){}:;,"\\]+)', re.S)


def liberty_tokens(text, path):
    tokens = []
    position = 0
    while position < len(text):
        found = LIBERTY_TOKEN.match(text, position)
        if not found:
            line = text.count("\n", 0, position) + 1
            raise ViewError(f"{path}: line {line}: cannot read {text[position:position + 20]!r}")
        quoted, punctuation, word = found.groups()
        if quoted is not None:
            tokens.append(("string", quoted))
        elif punctuation is not None:
            tokens.append((punctuation, punctuation))
        elif word is not None:
            tokens.append(("word", word))
        position = found.end()
    return tokens


def parse_liberty(path):
    tokens = liberty_tokens(read_text(path), path)
    index = 0

    def expect(kind):
        nonlocal index
        if index >= len(tokens) or tokens[index][0] != kind:
            seen = tokens[index][1] if index < len(tokens) else "end of file"
            raise ViewError(f"{path}: expected {kind!r} but found {seen!r}")
        index += 1
        return tokens[index - 1][1]

    def statement(parent):
        nonlocal index
        name = expect("word")
        if index < len(tokens) and tokens[index][0] == ":":
            index += 1
            words = []
            while index < len(tokens) and tokens[index][0] in ("word", "string"):
                words.append(tokens[index][1])
                index += 1
            expect(";")
            parent.simple[name] = " ".join(words)
            return
        expect("(")
        args = []
        while tokens[index][0] != ")":
            if tokens[index][0] in ("word", "string"):
                args.append(tokens[index][1])
            elif tokens[index][0] != ",":
                raise ViewError(f"{path}: unexpected {tokens[index][1]!r} in the arguments of {name}")
            index += 1
        index += 1
        if index < len(tokens) and tokens[index][0] == "{":
            index += 1
            group = Group(name, args)
            while tokens[index][0] != "}":
                statement(group)
            index += 1
            parent.groups.append(group)
        else:
            if index < len(tokens) and tokens[index][0] == ";":
                index += 1
            parent.complex[name] = args

    top = Group("file", [])
    while index < len(tokens):
        statement(top)
    libraries = top.children("library")
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace(" ", "").split(",") if value]


class Table:
    def __init__(self, group, templates, path):
        template = templates.get(group.name())
        if group.name() == "scalar":
            template = {"variables": [], "indexes": []}
        if template is None:
            raise ViewError(f"{path}: table {group.kind} uses the unknown template {group.name()}")
        self.variables = template["variables"]
        self.indexes = list(template["indexes"])
        for axis in range(len(self.variables)):
            key = f"index_{axis + 1}"
            if key in group.complex:
                self.indexes[axis] = numbers(group.complex[key][0])
        rows = [numbers(row) for row in group.complex.get("values", [])]
        if len(self.variables) < 2:
            rows = [[value for row in rows for value in row]]
        self.values = rows

    def lookup(self, point):
        """Value at point (variable name: value), linear within and beyond the axes."""
        if not self.variables:
            return self.values[0][0]
        for variable in self.variables:
            if variable not in point:
                raise ViewError(f"no value given for the table variable {variable}")
        if len(self.variables) == 1:
            return interpolate(self.indexes[0], self.values[0], point[self.variables[0]])
        column = [interpolate(self.indexes[1], row, point[self.variables[1]]) for row in self.values]
        return interpolate(self.indexes[0], column, point[self.variables[0]])


def interpolate(axis, values, x):
    if len(axis) != len(values):
        raise ViewError(f"table with {len(values)} values on an axis of {len(axis)}")
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_right(axis, x), 1), len(axis) - 1)
    x0, x1 = axis[upper - 1], axis[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def bus_bits(library, type_name):
    for group in library.children("type"):
        if group.name() == type_name:
            first = int(group.simple["bit_from"])
            last = int(group.simple["bit_to"])
            step = 1 if last >= first else -1
            return list(range(first, last + step, step))
    raise ViewError(f"bus type {type_name} is not defined")


def cell_pins(library, cell, path, inherited_keys):
    """Each pin of a cell, bus bits one by one, with the attributes that a bit takes from its bus."""
    for group in cell.children("pin"):
        yield group.name(), group, {}
    for bus in cell.children("bus"):
        bits = bus_bits(library, bus.simple.get("bus_type", ""))
        inherited = {key: value for key, value in bus.simple.items() if key in inherited_keys}
        for group in bus.children("pin"):
            found = re.match(r"(.*)\[(\d+)(?::(\d+))?\]$", group.name())
            if not found:
                raise ViewError(f"{path}: bus {bus.name()} holds the pin {group.name()}")
            low, high = sorted((int(found.group(2)), int(found.group(3) or found.group(2))))
            for bit in range(low, high + 1):
                if bit not in bits:
                    raise ViewError(f"{path}: bit {bit} is outside the bus {bus.name()}")
                yield f"{bus.name()}[{bit}]", group, inherited


def read_liberty(path):
    library = parse_liberty(path)
    templates = {}
    for group in library.children("lu_table_template"):
        variables = [group.simple[f"variable_{axis}"] for axis in (1, 2, 3) if f"variable_{axis}" in group.simple]
        indexes = [numbers(group.complex[f"index_{axis + 1}"][0]) for axis in range(len(variables))]
        templates[group.name()] = {"variables": variables, "indexes": indexes}
    cells = library.children("cell")
    if len(cells) != 1 or cells[0].name() != DESIGN:
        raise ViewError(f"{path}: expected the one cell {DESIGN}, found {[cell.name() for cell in cells]}")
    cell = cells[0]

    pins = {}

    def add_pin(name, group, inherited):
        attributes = dict(inherited)
        attributes.update(group.simple)
        timings = []
        for timing in group.children("timing"):
            tables = {table.kind: Table(table, templates, path) for table in timing.groups}
            timings.append({"related": timing.simple.get("related_pin", ""),
                            "type": timing.simple.get("timing_type", "combinational"),
                            "early": "sdf_cond" in timing.simple, "tables": tables})
        pins[name] = {"direction": attributes.get("direction", ""),
                      "capacitance": float(attributes.get("capacitance", "0")),
                      "has_capacitance": "capacitance" in attributes,
                      "timings": timings}

    for name, group, inherited in cell_pins(library, cell, path, ("direction", "capacitance")):
        add_pin(name, group, inherited)
    power = [group.name() for group in cell.children("pg_pin")]
    return {"pins": pins, "power": power, "path": path}


def arcs(liberty, port, kinds, clock, early=False):
    return [timing for timing in liberty["pins"][port]["timings"]
            if timing["type"] in kinds and timing["related"] == clock and timing["early"] == early]


# lef, def and netlist

def read_lef(path):
    macro = None
    pin = None
    port_layer = None
    pins = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            if macro is not None:
                raise ViewError(f"{path}: line {number}: a second macro {words[1]}")
            macro = {"name": words[1], "size": None, "origin": (0.0, 0.0)}
        elif macro is None:
            continue
        elif words[0] == "SIZE" and pin is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN" and pin is None:
            macro["origin"] = (float(words[1]), float(words[2]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": "", "use": "SIGNAL", "rects": []}
            pins[pin["name"]] = pin
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            port_layer = words[1]
        elif pin is not None and words[0] == "RECT":
            values = [float(value) for value in words[1:] if value != "MASK"][-4:]
            pin["rects"].append((port_layer, values))
        elif pin is not None and words[0] in ("POLYGON", "PATH"):
            raise ViewError(f"{path}: line {number}: pin {pin['name']} has a {words[0]} shape, which this check does not read")
        elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
            pin = None
    if macro is None or macro["size"] is None:
        raise ViewError(f"{path}: no macro with a size")
    macro["pins"] = pins
    return macro


def read_def(path):
    if not os.path.isfile(path):
        raise ViewError(f"{path} is missing")
    units = None
    die = None
    pins = {}
    components = {}
    section = []
    part = None
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(points) != 4:
                    raise ViewError(f"{path}: DIEAREA is not a rectangle: {line.strip()}")
                die = points
            elif line.startswith(("COMPONENTS ", "PINS ")):
                part = line.split()[0]
            elif line.startswith("END PINS"):
                break
            elif line.startswith("END "):
                part = None
            elif part == "COMPONENTS":
                words = line.split()
                if len(words) > 2 and words[0] == "-":
                    components[words[1].replace("\\", "")] = words[2]
            elif part == "PINS":
                section.append(line)
    if units is None or die is None or not section or not components:
        raise ViewError(f"{path}: no units, die area, COMPONENTS or PINS section")
    for entry in " ".join(section).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise ViewError(f"{path}: cannot read the pin entry {entry.strip()[:60]!r}")
        name = words[1].replace("\\", "")
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        shapes = []
        for port in re.split(r"\+ PORT\b", entry)[1:] or [entry]:
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not placed:
                continue
            x, y = int(placed.group(1)), int(placed.group(2))
            transform = DEF_ORIENTATIONS.get(placed.group(3))
            if transform is None:
                raise ViewError(f"{path}: pin {name} has the orientation {placed.group(3)}")
            for layer, *corners in re.findall(r"\+ LAYER (\S+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)? "
                                              r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                x1, y1, x2, y2 = (int(value) for value in corners)
                points = [transform(px, py) for px, py in ((x1, y1), (x2, y2))]
                shapes.append((layer, ((x + min(px for px, _ in points)) / units, (y + min(py for _, py in points)) / units,
                                       (x + max(px for px, _ in points)) / units, (y + max(py for _, py in points)) / units)))
        pins[name] = {"direction": direction.group(1) if direction else "",
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    die = tuple(value / units for value in die)
    return die, pins, components


def read_cell_classes(path):
    classes = {}
    macro = None
    for line in read_text(path).splitlines():
        words = line.replace(";", " ").split()
        if len(words) > 1 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) > 1 and words[0] == "CLASS":
            classes[macro] = " ".join(words[1:])
            macro = None
    if not classes:
        raise ViewError(f"{path}: no macro classes")
    return classes


def read_netlist(path):
    text = read_text(path)
    found = re.search(rf"^\s*module\s+{DESIGN}\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M)
    if not found:
        raise ViewError(f"{path}: no module {DESIGN}")
    ports = {}
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);",
                                   found.group(2), re.M):
        direction, bus, first, last, names = declaration.groups()
        for name in (name.strip().lstrip("\\") for name in names.split(",")):
            if bus:
                low, high = sorted((int(first), int(last)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    header = [name.strip().lstrip("\\") for name in found.group(1).split(",") if name.strip()]
    undeclared = [name for name in header if name not in ports and f"{name}[0]" not in ports
                  and not any(port.startswith(name + "[") for port in ports)]
    if undeclared or not ports:
        raise ViewError(f"{path}: ports without a declaration: {undeclared[:5]}")
    return ports


def read_outline(path):
    found = re.search(r"^\s*export\s+DIE_AREA\s*=\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$", read_text(path), re.M)
    if not found:
        raise ViewError(f"{path}: no DIE_AREA")
    x0, y0, x1, y1 = (float(value) for value in found.groups())
    return (x1 - x0, y1 - y0)


def read_output_load(path):
    loads = re.findall(r"^\s*set_load\s+([0-9.eE+-]+)\s+\[all_outputs\]", read_text(path), re.M)
    if len(loads) != 1:
        raise ViewError(f"{path}: expected one set_load on all outputs, found {len(loads)}")
    return float(loads[0])


def read_port_report(path):
    setups = {}
    outputs = {}
    exceptions = set()
    unmatched = []
    spef = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        found = re.match(r"Warning \d+: \S+ line \d+, (?:net|instance) (\S+) not found\.$", line)
        if found:
            unmatched.append(found.group(1))
            continue
        words = line.split()
        if not words:
            continue
        if len(words) == 2 and words[0] == "parasitics":
            spef = words[1]
            continue
        try:
            if words[0] == "setup" and len(words) == 5:
                setups[(words[1], words[2], words[3])] = float(words[4])
            elif words[0] == "clock_to_output" and len(words) == 6:
                outputs[(words[1], words[2], words[3])] = (float(words[4]), float(words[5]))
            elif words[0] == "exception" and len(words) == 4:
                exceptions.add(words[1])
            else:
                raise ValueError
        except ValueError:
            raise ViewError(f"{path}: line {number}: cannot read {line.strip()!r}")
    if not setups or not outputs or spef is None:
        raise ViewError(f"{path}: no parasitics file, setup or clock-to-output figures")
    return setups, outputs, exceptions, unmatched, spef


# checks

def check_size(lef, die, outline):
    width, height = lef["size"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    same = abs(width - die_width) < 1e-3 and abs(height - die_height) < 1e-3
    frozen = abs(die_width - outline[0]) < 1e-3 and abs(die_height - outline[1]) < 1e-3
    check(lef["name"] == DESIGN and same and frozen,
          f"size: LEF macro {lef['name']} {width:.3f} x {height:.3f} um, final DEF die {die_width:.3f} x {die_height:.3f} um,"
          f" frozen outline {outline[0]:.3f} x {outline[1]:.3f} um")


def check_pin_names(lef, def_pins, netlist, liberties):
    directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    signal = {name: directions.get(pin["direction"], pin["direction"]) for name, pin in lef["pins"].items()
              if pin["use"] not in ("POWER", "GROUND")}
    power = sorted(name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND"))
    def_signal = {name: directions.get(pin["direction"], pin["direction"]) for name, pin in def_pins.items()
                  if pin["use"] not in ("POWER", "GROUND")}
    views = [("final DEF", def_signal), ("netlist", netlist)] + [(os.path.basename(liberty["path"]),
                                       {name: pin["direction"] for name, pin in liberty["pins"].items()})
                                      for liberty in liberties]
    for label, ports in views:
        missing = sorted(set(signal) - set(ports), key=bit_order)
        extra = sorted(set(ports) - set(signal), key=bit_order)
        turned = sorted((name for name in set(signal) & set(ports) if signal[name] != ports[name]), key=bit_order)
        detail = []
        if missing:
            detail.append(f"missing {' '.join(missing[:8])}")
        if extra:
            detail.append(f"not in the LEF {' '.join(extra[:8])}")
        if turned:
            detail.append("direction " + " ".join(f"{name} LEF {signal[name]} {label} {ports[name]}" for name in turned[:8]))
        counts = {direction: sum(1 for value in signal.values() if value == direction) for direction in ("input", "output")}
        check(not detail, f"pins: LEF {len(signal)} signal pins ({counts['input']} in, {counts['output']} out),"
                          f" {label} {len(ports)}" + ("; " + "; ".join(detail) if detail else ", same names and directions"))
    for liberty in liberties:
        check(sorted(liberty["power"]) == power,
              f"supply pins: LEF {' '.join(power)}, {os.path.basename(liberty['path'])} {' '.join(sorted(liberty['power']))}")
    return signal


def pin_edge(box, width, height):
    distances = {"west": box[0], "south": box[1], "east": width - box[2], "north": height - box[3]}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= EDGE_TOLERANCE else None


def check_pin_placement(lef, def_pins, die, signal, table_path):
    width, height = lef["size"]
    origin_x, origin_y = lef["origin"]
    def_width, def_height = die[2] - die[0], die[3] - die[1]
    by_interface = {}
    faults = []
    table = []
    for name in sorted(signal, key=bit_order):
        rects = lef["pins"][name]["rects"]
        if not rects:
            faults.append(f"{name} has no shape in the LEF")
            continue
        layers = sorted({layer for layer, _ in rects})
        box = (min(r[0] for _, r in rects) + origin_x, min(r[1] for _, r in rects) + origin_y,
               max(r[2] for _, r in rects) + origin_x, max(r[3] for _, r in rects) + origin_y)
        edge = pin_edge(box, width, height)
        entry = def_pins.get(name)
        if entry is None or not entry["shapes"]:
            faults.append(f"{name} has no placed shape in the DEF")
            continue
        def_layers = sorted({layer for layer, _ in entry["shapes"]})
        def_box = (min(r[0] for _, r in entry["shapes"]) - die[0], min(r[1] for _, r in entry["shapes"]) - die[1],
                   max(r[2] for _, r in entry["shapes"]) - die[0], max(r[3] for _, r in entry["shapes"]) - die[1])
        def_edge = pin_edge(def_box, def_width, def_height)
        if edge is None:
            faults.append(f"{name} LEF shape at ({box[0]:.2f}, {box[1]:.2f}) is off the boundary")
        elif edge != def_edge or layers != def_layers:
            faults.append(f"{name} LEF {edge} {'/'.join(layers)}, DEF {def_edge} {'/'.join(def_layers)}")
        elif max(abs(a - b) for a, b in zip(box, def_box)) > EDGE_TOLERANCE:
            faults.append(f"{name} LEF shape ({box[0]:.2f}, {box[1]:.2f}) differs from the DEF ({def_box[0]:.2f}, {def_box[1]:.2f})")
        key = (interface(name) or "other", edge, "/".join(layers))
        by_interface[key] = by_interface.get(key, 0) + 1
        table.append(f"{name:24} {signal[name]:7} {edge or 'inside':6} {'/'.join(layers):8}"
                     f" {(box[0] + box[2]) / 2:9.3f} {(box[1] + box[3]) / 2:9.3f}")
    if table_path:
        with open(table_path, "w") as handle:
            handle.write(f"{'pin':24} {'dir':7} {'edge':6} {'layer':8} {'x um':>9} {'y um':>9}\n")
            handle.write("\n".join(table) + "\n")
    summary = ", ".join(f"{group} {edge} {layers} {count}" for (group, edge, layers), count in sorted(by_interface.items()))
    check(not faults, f"pin edges and layers against the DEF PINS: {summary}" +
          ("; " + "; ".join(faults[:8]) + (f"; {len(faults) - 8} more" if len(faults) > 8 else "") if faults else ""))


def view_pin(liberty, name):
    return liberty["pins"].get(name, {"direction": "", "capacitance": 0.0, "timings": []})


def clock_pins(liberty):
    return {timing["related"] for pin in liberty["pins"].values() for timing in pin["timings"]}


def check_clock_pin_capacitance(liberties, limit):
    """Each clock pin's capacitance in each timing view, against the bar of the
    specification (section Speed grades, subsection Plan, Clock pins)."""
    for corner, liberty in liberties:
        clocks = sorted(name for name in clock_pins(liberty) if name)
        if not clocks:
            check(False, f"clock pin capacitance: no clock pin in the {corner} view")
        for name in clocks:
            pin = liberty["pins"].get(name)
            if pin is None or not pin.get("has_capacitance"):
                check(False, f"clock pin {name}: no capacitance in the {corner} view")
                continue
            check(pin["capacitance"] <= limit, f"clock pin {name}: {1000 * pin['capacitance']:.1f} fF in the {corner} view, "
                  f"limit {1000 * limit:.1f} fF")


def untimed_note(untimed):
    if not untimed:
        return ""
    return f"; untimed in both, not compared: {' '.join(untimed[:6])}" + (f" and {len(untimed) - 6} more" if len(untimed) > 6 else "")


# each arc of the slow view against the block's own figure for the same port, edge and clock
def compare_arcs(slow, ports, clock_kinds, arc_kinds, table, measured, point_of, delay, words):
    rows = []
    faults = []
    untimed = []
    for name in ports:
        clocks = {timing["related"] for timing in view_pin(slow, name)["timings"] if timing["type"] in clock_kinds}
        clocks |= {clock for port, _, clock in measured if port == name}
        if not clocks:
            untimed.append(name)
        for clock in sorted(clocks):
            found = arcs(slow, name, arc_kinds, clock) if name in slow["pins"] else []
            for transition in ("rise", "fall"):
                key = table.format(transition)
                block = measured.get((name, transition, clock))
                if len(found) != 1 or key not in found[0]["tables"] or block is None:
                    faults.append(f"{name} {transition} {words[0]} {clock}: {len(found)} {words[1]} arcs in the view,"
                                  f" {'no' if block is None else 'a'} path in the block")
                    continue
                view = found[0]["tables"][key].lookup(point_of(name))
                rows.append((delay(block), view, name, transition, clock, block))
    return rows, faults, untimed


def check_setup(slow, setups, exceptions, signal):
    # The view's constraints give the ports no driver and no input transition,
    # so the block sees ideal edges there and the tables are read at zero slew.
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
    for group in INTERFACES:
        ports = [name for name in sorted(signal, key=bit_order) if interface(name) == group and signal[name] == "input"
                 and name not in exceptions and name not in clock_pins(slow)]
        rows, faults, untimed = compare_arcs(slow, ports, ("setup_rising", "setup_falling"), ("setup_rising",),
                                             "{}_constraint", setups, lambda name: point, lambda block: block,
                                             ("to", "setup"))
        if not rows:
            check(False, f"setup {group}_*: nothing to compare; " + "; ".join(faults[:4]))
            continue
        block, view, name, transition, clock, _ = max(rows)
        largest = max(rows, key=lambda row: abs(row[1] - row[0]))
        difference = abs(largest[1] - largest[0])
        check(not faults and difference <= TOLERANCE,
              f"setup {group}_*: worst {name} {transition} to {clock}, view {view:.3f} ns, block {block:.3f} ns,"
              f" difference {1000 * (view - block):+.1f} ps; largest of {len(rows)} arcs {1000 * difference:.1f} ps"
              f" ({largest[2]} {largest[3]}), limit {1000 * TOLERANCE:.0f} ps" + untimed_note(untimed)
              + ("; " + "; ".join(faults[:4]) if faults else ""))


def check_clock_to_output(slow, outputs, signal, load):
    # Output pins carry the capacitance of the block's own port wire, and the
    # model's load axis starts there, so the outside load is added to it.
    def point_of(name):
        return {"input_net_transition": 0.0, "related_pin_transition": 0.0,
                "total_output_net_capacitance": view_pin(slow, name)["capacitance"] + load}

    for group in INTERFACES:
        ports = [name for name in sorted(signal, key=bit_order) if interface(name) == group and signal[name] == "output"]
        rows, faults, untimed = compare_arcs(slow, ports, ("rising_edge",), ("rising_edge",), "cell_{}", outputs,
                                             point_of, lambda block: block[0], ("from", "late"))
        if not rows:
            check(False, f"clock-to-output {group}_*: nothing to compare; " + "; ".join(faults[:4]))
            continue
        block, view, name, transition, clock, (_, derated) = max(rows)
        largest = max(rows, key=lambda row: abs(row[1] - row[0]))
        difference = abs(largest[1] - largest[0])
        check(not faults and difference <= TOLERANCE,
              f"clock-to-output {group}_*: worst {name} {transition} from {clock}, view {view:.3f} ns,"
              f" block {block:.3f} ns ({derated:.3f} ns derated), difference {1000 * (view - block):+.1f} ps;"
              f" largest of {len(rows)} arcs {1000 * difference:.1f} ps ({largest[2]} {largest[3]}),"
              f" limit {1000 * TOLERANCE:.0f} ps" + untimed_note(untimed) + ("; " + "; ".join(faults[:4]) if faults else ""))


def check_parasitics(unmatched, spef_path, components, classes):
    names = sorted({name.split(":")[0] for name in unmatched})
    diodes = [name for name in names if classes.get(components.get(name), "") == "CORE ANTENNACELL"]
    others = [name for name in names if name not in diodes]
    masters = sorted({components[name] for name in diodes})
    # The netlist writer leaves physical-only cells out, antenna diodes included,
    # while extraction keeps their pins. Only those names are let through here.
    check(not others, f"parasitics: {len(unmatched)} lines of {spef_path} name instances or nets"
                      f" that the netlist lacks; {len(diodes)} are antenna diodes of the final DEF"
                      f" ({' '.join(masters) or 'none'}), whose pin loads are left out of the block timing"
                      + (f"; not accepted: {' '.join(others[:6])}" if others else ""))


def read_label_layers(path):
    layers = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == "NAME" and words[1].endswith("/PIN"):
            layers[words[1][:-4]] = (int(words[2]), int(words[3]))
    if not layers:
        raise ViewError(f"{path}: no NAME lines for pin labels")
    return layers


def check_gds(path, map_path, lef, die):
    try:
        import klayout.db as kdb
    except ImportError as error:
        check(False, f"GDS: cannot read {path}: {error}")
        return
    try:
        label_layers = read_label_layers(map_path)
        if not os.path.isfile(path):
            raise ViewError(f"{path} is missing")
    except ViewError as error:
        check(False, f"GDS: {error}")
        return
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        check(False, f"GDS: cannot read {path}: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [DESIGN]:
        check(False, f"GDS: top cells {' '.join(tops)}, expected {DESIGN}")
        return
    top = layout.top_cell()
    box = top.dbbox()
    labels = {}
    for layer, (number, datatype) in label_layers.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each(kdb.Shapes.STexts):
            text = shape.dtext
            labels.setdefault(text.string, []).append((layer, text.x, text.y))
    faults = []
    origin_x, origin_y = lef["origin"]
    for name, pin in sorted(lef["pins"].items(), key=lambda item: bit_order(item[0])):
        placed = False
        for layer, x, y in labels.get(name, []):
            for rect_layer, (x1, y1, x2, y2) in pin["rects"]:
                if rect_layer == layer and x1 + origin_x - 1e-3 <= x <= x2 + origin_x + 1e-3 \
                        and y1 + origin_y - 1e-3 <= y <= y2 + origin_y + 1e-3:
                    placed = True
        if not placed:
            faults.append(f"{name} has no label on its LEF shape")
    extra = sorted(set(labels) - set(lef["pins"]), key=bit_order)
    if extra:
        faults.append(f"labels without a LEF pin: {' '.join(extra[:6])}")
    die_box = (die[0], die[1], die[2], die[3])
    same = max(abs(a - b) for a, b in zip((box.left, box.bottom, box.right, box.top), die_box)) < 1e-3
    check(same and not faults,
          f"GDS: top cell {DESIGN}, extent ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um"
          f" against the die, {sum(len(value) for value in labels.values())} pin labels for {len(lef['pins'])} LEF pins"
          + ("; " + "; ".join(faults[:6]) if faults else ""))


def check_hold(slow, fast, exceptions):
    inputs = []
    missing = []
    for name, pin in sorted(slow["pins"].items(), key=lambda item: bit_order(item[0])):
        if name in exceptions:
            continue
        for clock in sorted({timing["related"] for timing in pin["timings"] if timing["type"] in ("setup_rising", "setup_falling")}):
            inputs.append(name)
            kind = "hold_rising" if arcs(slow, name, ("setup_rising",), clock) else "hold_falling"
            hold = arcs(fast, name, (kind,), clock) if name in fast["pins"] else []
            if not hold or not {"rise_constraint", "fall_constraint"} <= set(hold[0]["tables"]):
                missing.append(f"{name} to {clock}")
    check(inputs and not missing,
          f"hold: {len(inputs) - len(missing)} of {len(inputs)} inputs with a setup arc in the slow view have hold arcs"
          f" in the fast view (resets {' '.join(sorted(exceptions)) or 'none'} left out)"
          + ("; missing " + " ".join(missing[:8]) if missing else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", default="build/flow/handoff")
    parser.add_argument("--lef")
    parser.add_argument("--slow-lib")
    parser.add_argument("--fast-lib")
    parser.add_argument("--netlist")
    parser.add_argument("--gds")
    parser.add_argument("--def", dest="def_file", default="build/flow/final/lva.def")
    parser.add_argument("--ports", default="build/views-check/ports.rpt", help="output of flow/report_ports.tcl")
    parser.add_argument("--outline", default="flow/outline.mk")
    parser.add_argument("--sdc", default="constraints/lva.sdc", help="constraints that hold the output load")
    parser.add_argument("--layer-map", default=os.path.join(PLATFORM, "sg13g2.map"))
    parser.add_argument("--cell-lef", default=os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef"))
    parser.add_argument("--pin-table", help="file for the edge, layer and centre of every LEF pin")
    parser.add_argument("--clock-pin-cap", type=float, default=0.030, help="largest capacitance of a clock pin, pF")
    args = parser.parse_args()
    view = {key: value or os.path.join(args.handoff, f"{DESIGN}{suffix}") for key, value, suffix in (
        ("lef", args.lef, ".lef"), ("slow", args.slow_lib, "_slow.lib"), ("fast", args.fast_lib, "_fast.lib"),
        ("netlist", args.netlist, ".v"), ("gds", args.gds, ".gds"))}

    try:
        lef = read_lef(view["lef"])
        die, def_pins, components = read_def(args.def_file)
        classes = read_cell_classes(args.cell_lef)
        netlist = read_netlist(view["netlist"])
        slow = read_liberty(view["slow"])
        fast = read_liberty(view["fast"])
        setups, outputs, exceptions, unmatched, spef = read_port_report(args.ports)
        outline = read_outline(args.outline)
        load = read_output_load(args.sdc)
    except (ViewError, IndexError, KeyError, ValueError) as error:
        detail = error if isinstance(error, ViewError) else f"{type(error).__name__}: {error}"
        print(f"FAIL cannot read the views: {detail}")
        print("VIEWS FAIL")
        return 1

    check_size(lef, die, outline)
    signal = check_pin_names(lef, def_pins, netlist, [slow, fast])
    check_pin_placement(lef, def_pins, die, signal, args.pin_table)
    check_gds(view["gds"], args.layer_map, lef, die)
    check_parasitics(unmatched, spef, components, classes)
    check_clock_pin_capacitance((("slow", slow), ("fast", fast)), args.clock_pin_cap)
    try:
        check_setup(slow, setups, exceptions, signal)
        check_clock_to_output(slow, outputs, signal, load)
        check_hold(slow, fast, exceptions)
    except (ViewError, KeyError) as error:
        check(False, f"timing arcs: cannot compare: {error}")

    print("VIEWS FAIL" if failures else "VIEWS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
