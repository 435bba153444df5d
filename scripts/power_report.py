#!/usr/bin/env python3
"""Power of the block by class and unit, the clock-gating share and the ungated registers, from a power run."""
import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

CLASS_FIGURES = [
    ("power_mw", "total"),
    ("clock_power_mw", "clock"),
    ("sequential_power_mw", "sequential"),
    ("combinational_power_mw", "combinational"),
    ("macro_power_mw", "macro"),
    ("internal_power_mw", "internal"),
    ("switching_power_mw", "switching"),
    ("leakage_power_mw", "leakage"),
]

KINDS = ["flop", "gate", "logic", "macro"]

CLOCK_ROW = "clock tree buffers"
PHYSICAL_ROW = "fill and antenna cells"


class ReportError(Exception):
    pass


def fail(message):
    raise ReportError(message)


def read_text(path, what):
    if not os.path.isfile(path):
        fail("%s not found: %s" % (what, path))
    with open(path) as handle:
        return handle.read()


# units

WINDOW = re.compile(r"u_matcher\.g_layer\[(\d+)\]\.g_frame\[(\d+)\]\.u_window\.")
NAMED_UNITS = [
    ("u_clusterer.", "clusterer"),
    ("u_matcher.", "matcher, other"),
    ("u_linebuf.u_scheduler.", "line buffer, read scheduler"),
    ("u_linebuf.u_prev_writer.", "line buffer, previous-frame writer"),
    ("u_linebuf.u_next_writer.", "line buffer, next-frame writer"),
    ("u_linebuf.", "line buffer, own registers and SRAMs"),
    ("u_occlusion.", "occlusion unit"),
    ("u_assigner.u_east_queue.", "east queue"),
    ("u_assigner.", "assigner without east queue"),
    ("u_regport.", "register port"),
    ("u_strips.", "strip queue"),
    ("u_core_reset.", "reset synchronizers"),
    ("u_cfg_reset.", "reset synchronizers"),
    ("spare_", "spare cells"),
]
CLOCK_PREFIXES = ("clkbuf", "clk_root", "clkload", "clk_pin", "cfg_clk_pin", "clk_lead")


def row_order(window_rows):
    rows = ["clusterer"] + sorted(window_rows)
    for prefix, row in NAMED_UNITS[1:]:
        if row not in rows:
            rows.append(row)
    return rows + [CLOCK_ROW]


def named_row(name):
    """Row of an instance that kept its unit's name, or None."""
    match = WINDOW.match(name)
    if match:
        return "window array, layer %s frame %s" % match.groups()
    for prefix, row in NAMED_UNITS:
        if name.startswith(prefix):
            return row
    if name.startswith(CLOCK_PREFIXES):
        return CLOCK_ROW
    if name.startswith("u_"):
        fail("instance %s names no known unit" % name)
    return None


# Liberty

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def read_liberty(path):
    """Cells of a Liberty file: pin directions, function of one-output cells, and kind."""
    text = read_text(path, "Liberty file")
    cells = {}
    stack = []
    words = []
    cell = None
    pin_names = []
    for token in LIBERTY_TOKEN.findall(text):
        if token.startswith("/*") or token == "\\\n":
            continue
        if token == "{":
            group = words[0] if words else ""
            args = [w.strip('"') for w in words[2:-1] if w != ","] if "(" in words else []
            stack.append((group, args))
            if group == "cell" and len(stack) == 2:
                cell = {"pins": {}, "kind": "logic", "function": {}}
                cells[args[0]] = cell
            elif group in ("pin", "bus") and cell is not None and len(stack) == 3:
                pin_names = args
            elif group == "ff" and cell is not None:
                cell["kind"] = "flop"
            elif group == "memory" and cell is not None:
                cell["kind"] = "macro"
            words = []
        elif token == "}":
            if not stack:
                fail("%s: unbalanced braces" % path)
            group, args = stack.pop()
            if group == "cell" and len(stack) == 1:
                cell = None
            words = []
        elif token == ";":
            if len(words) >= 3 and words[1] == ":" and cell is not None:
                name, value = words[0], words[2].strip('"')
                if name == "direction" and len(stack) == 3:
                    for pin in pin_names:
                        cell["pins"][pin] = value
                elif name == "function" and len(stack) == 3:
                    for pin in pin_names:
                        cell["function"][pin] = value
                elif name == "clock_gating_integrated_cell" and len(stack) == 2:
                    cell["kind"] = "gate"
            words = []
        else:
            words.append(token)
    if stack:
        fail("%s: file ends inside group %s" % (path, stack[-1][0]))
    if not cells:
        fail("%s: no cell" % path)
    return cells


# netlist

VERILOG_TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)


def verilog_tokens(text):
    for token in VERILOG_TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token[1:] if token.startswith("\\") else token


def read_netlist(path, top):
    """Instances of the top module: name -> (cell, [(pin, [nets])]); and its ports."""
    text = read_text(path, "netlist")
    tokens = list(verilog_tokens(text))
    position = 0
    instances = {}
    ports = {}
    module_found = False

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            fail("%s: expected '%s' near '%s', token %d" % (path, value, " ".join(tokens[position:position + 6]), position))
        position += 1

    def net_list():
        # one connection: a net, a bit of one, a concatenation or nothing
        nonlocal position
        nets = []
        if tokens[position] == ")":
            return nets
        if tokens[position] == "{":
            position += 1
            while True:
                nets.extend(net_list())
                if tokens[position] == ",":
                    position += 1
                    continue
                expect("}")
                return nets
        name = tokens[position]
        position += 1
        if tokens[position] == "[":
            index = tokens[position + 1]
            if tokens[position + 2] != "]":
                fail("%s: part-select in a connection near '%s'" % (path, name))
            name = "%s[%s]" % (name, index)
            position += 3
        return [name]

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            name = tokens[position + 1]
            end = tokens.index("endmodule", position)
            if name != top:
                position = end + 1
                continue
            module_found = True
            position = tokens.index(";", position) + 1
            while position < end:
                word = tokens[position]
                if word in ("input", "output", "inout", "wire"):
                    stop = tokens.index(";", position)
                    statement = tokens[position + 1:stop]
                    width = None
                    if statement and statement[0] == "[":
                        width = (int(statement[1]), int(statement[3]))
                        statement = statement[5:]
                    if word != "wire":
                        for port in statement:
                            if port == ",":
                                continue
                            if width:
                                low, high = min(width), max(width)
                                for bit in range(low, high + 1):
                                    ports["%s[%d]" % (port, bit)] = word
                            else:
                                ports[port] = word
                    position = stop + 1
                elif word == "assign":
                    fail("%s: assign statements are not read (near token %d)" % (path, position))
                else:
                    cell = word
                    instance = tokens[position + 1]
                    position += 2
                    expect("(")
                    pins = []
                    while tokens[position] != ")":
                        expect(".")
                        pin = tokens[position]
                        position += 1
                        expect("(")
                        pins.append((pin, net_list()))
                        expect(")")
                        if tokens[position] == ",":
                            position += 1
                    expect(")")
                    expect(";")
                    if instance in instances:
                        fail("%s: instance %s appears twice" % (path, instance))
                    instances[instance] = (cell, pins)
            position = end + 1
        else:
            position += 1
    if not module_found:
        fail("%s: no module %s" % (path, top))
    if not instances:
        fail("%s: module %s has no instance" % (path, top))
    return instances, ports


def pin_bits(pin, nets):
    if len(nets) == 1:
        return [(pin, nets[0])]
    return [("%s[%d]" % (pin, len(nets) - 1 - index), net) for index, net in enumerate(nets)]


class Design:
    def __init__(self, instances, ports, cells):
        self.cell = {}
        self.kind = {}
        self.inputs = {}
        self.outputs = {}
        self.loads = defaultdict(list)
        self.driver = {}
        for name, (cell_name, pins) in instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                fail("cell %s of instance %s is in no Liberty file given" % (cell_name, name))
            self.cell[name] = cell_name
            self.kind[name] = cell["kind"]
            ins = []
            outs = []
            for pin, nets in pins:
                direction = cell["pins"].get(pin)
                if direction is None:
                    fail("pin %s of cell %s (instance %s) is not in its Liberty" % (pin, cell_name, name))
                for bit, net in pin_bits(pin, nets):
                    if direction == "output":
                        outs.append(net)
                        self.driver[net] = name
                    else:
                        ins.append((bit, net))
                        self.loads[net].append((name, bit))
            self.inputs[name] = ins
            self.outputs[name] = outs
        self.ports = ports
        self.functions = {name: cells[self.cell[name]]["function"] for name in instances}

    def is_buffer(self, name):
        # one input, one output, and a function of that input alone; the
        # library writes an inverter's function as !(A)
        functions = list(self.functions[name].values())
        if len(self.inputs[name]) != 1 or len(functions) != 1:
            return False
        return re.sub(r"[\s()]", "", functions[0]) in ("A", "!A")


# reach of each logic cell

def reach(design, order, endpoints, forward):
    """Bitset of the endpoints that each cell reaches through logic, forward or backward."""
    index = {name: position for position, name in enumerate(endpoints)}
    memo = {}

    def neighbours(name):
        if forward:
            for net in design.outputs[name]:
                for load, pin in design.loads.get(net, []):
                    yield load
        else:
            for pin, net in design.inputs[name]:
                source = design.driver.get(net)
                if source is not None:
                    yield source

    for start in order:
        if start in memo:
            continue
        stack = [(start, iter(list(neighbours(start))))]
        memo[start] = 0
        while stack:
            name, pending = stack[-1]
            advanced = False
            for other in pending:
                if other in index:
                    memo[name] |= 1 << index[other]
                elif other in memo:
                    memo[name] |= memo[other]
                else:
                    memo[other] = 0
                    stack.append((other, iter(list(neighbours(other)))))
                    advanced = True
                    break
            if not advanced:
                stack.pop()
                if stack:
                    memo[stack[-1][0]] |= memo[name]
    return memo


def majority(bits, ranges, rows):
    best = None
    best_count = 0
    for row in rows:
        if row not in ranges:
            continue
        low, high = ranges[row]
        count = ((bits >> low) & ((1 << (high - low)) - 1)).bit_count()
        if count > best_count:
            best, best_count = row, count
    return best


def assign_rows(design, rows):
    """Row of every instance, and how each was found."""
    row_of = {}
    how = {}
    lost = []
    for name in design.cell:
        row = named_row(name)
        if row is not None:
            row_of[name] = row
            how[name] = "name"
        elif not design.outputs[name]:
            row_of[name] = PHYSICAL_ROW
            how[name] = "no output"
        else:
            lost.append(name)

    # endpoints in row order, so that each row owns one range of bits
    endpoints = [name for name in design.cell
                 if design.kind[name] in ("flop", "gate", "macro") and how.get(name) == "name"]
    position = {row: number for number, row in enumerate(rows)}
    endpoints.sort(key=lambda name: position[row_of[name]])
    ranges = {}
    for number, name in enumerate(endpoints):
        low, high = ranges.get(row_of[name], (number, number))
        ranges[row_of[name]] = (low, number + 1)
    for name in design.cell:
        if design.kind[name] in ("flop", "gate", "macro") and how.get(name) != "name":
            fail("%s %s has no unit's name" % (design.kind[name], name))

    logic = [name for name in design.cell if design.kind[name] == "logic" and design.outputs[name]]
    forward = reach(design, logic, endpoints, True)
    backward = None
    for name in lost:
        row = majority(forward.get(name, 0), ranges, rows)
        if row is not None:
            row_of[name], how[name] = row, "forward"
            continue
        if backward is None:
            backward = reach(design, logic, endpoints, False)
        row = majority(backward.get(name, 0), ranges, rows)
        if row is None:
            fail("instance %s reaches no register forward or backward" % name)
        row_of[name], how[name] = row, "backward"
    return row_of, how


# clocks

def clock_domains(design, port_names):
    """Flops reached from each clock port through buffers alone, and those behind a clock gate."""
    ungated = {}
    gated = {}
    buffer_gate = {}
    for port in port_names:
        if port not in design.ports:
            fail("no port %s in the netlist" % port)
        plain = set()
        behind = set()
        stack = [(port, None)]
        seen = set()
        while stack:
            net, gate = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in design.loads.get(net, []):
                kind = design.kind[load]
                if kind == "flop" and pin == "CLK":
                    (plain if gate is None else behind).add(load)
                elif kind == "gate" and pin == "CLK":
                    for out in design.outputs[load]:
                        stack.append((out, load))
                elif kind == "logic" and design.is_buffer(load):
                    buffer_gate[load] = (port, gate)
                    for out in design.outputs[load]:
                        stack.append((out, gate))
        ungated[port] = plain
        gated[port] = behind
    return ungated, gated, buffer_gate


def register_group(name):
    name = name.split("$", 1)[0]
    return re.sub(r"(\[\d+\])+$", "", name)


# sign-off files

# OpenROAD's report_power -format json, by group and kind, in W
POWER_JSON = {
    "power_mw": ("Total", "total"),
    "clock_power_mw": ("Clock", "total"),
    "sequential_power_mw": ("Sequential", "total"),
    "combinational_power_mw": ("Combinational", "total"),
    "macro_power_mw": ("Macro", "total"),
    "internal_power_mw": ("Total", "internal"),
    "switching_power_mw": ("Total", "switching"),
    "leakage_power_mw": ("Total", "leakage"),
}


def read_figures(path):
    """Class figures in mW from a sign-off report.json or from report_power's JSON."""
    try:
        data = json.loads(read_text(path, "power figures"))
    except ValueError as error:
        fail("%s: not JSON (%s)" % (path, error))
    values = {}
    if isinstance(data, dict) and "figures" in data:
        figures = data["figures"]
        for key, label in CLASS_FIGURES + [("workload_ns", "workload")]:
            value = figures.get(key)
            if not isinstance(value, (int, float)):
                fail("%s: figure %s is missing" % (path, key))
            values[key] = float(value)
        return values
    for key, (group, kind) in POWER_JSON.items():
        try:
            values[key] = float(data[group][kind]) * 1e3
        except (KeyError, TypeError, ValueError):
            fail("%s: no %s power of group %s" % (path, kind, group))
    return values


def read_instances(path):
    text = read_text(path, "instance power table")
    lines = text.split("\n")
    if lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail("%s: unexpected header %r" % (path, lines[0]))
    table = {}
    for number, line in enumerate(lines[1:], start=2):
        if not line:
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            fail("%s:%d: %d fields, expected 6" % (path, number, len(fields)))
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            fail("%s:%d: a power that is not a number" % (path, number))
        if fields[0] in table:
            fail("%s:%d: instance %s appears twice" % (path, number, fields[0]))
        table[fields[0]] = (fields[1], values)
    if not text.endswith("\n"):
        fail("%s: last line is cut off" % path)
    if not table:
        fail("%s: no instance" % path)
    return table


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    rates = {}
    text = read_text(path, "activity file")
    if text.startswith("pin\ttransitions_per_s\t"):
        return read_pin_table(path, text)
    complete = False
    for number, line in enumerate(text.split("\n"), start=1):
        if not line:
            continue
        # the table ends where the loop that applies it begins
        if line.startswith("foreach "):
            complete = True
            break
        match = ACTIVITY_LINE.match(line)
        if not match:
            fail("%s:%d: unreadable line %r" % (path, number, line[:80]))
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        try:
            rates[name] = float(match.group(2))
        except ValueError:
            fail("%s:%d: rate %r is not a number" % (path, number, match.group(2)))
    if not complete:
        fail("%s: no loop after the table, the file is cut off" % path)
    return rates


def output_rate(rates, design, cells, name, path):
    pins = [pin for pin, direction in cells[design.cell[name]]["pins"].items() if direction == "output"]
    found = [rates[name + "." + pin] for pin in pins if name + "." + pin in rates]
    if not found:
        fail("%s: no rate for an output of %s" % (path, name))
    return max(found)


def read_pin_table(path, text):
    """Pin activity as flow/report_power.tcl writes it."""
    rates = {}
    if not text.endswith("\n"):
        fail("%s: last line is cut off" % path)
    for number, line in enumerate(text.split("\n")[1:-1], start=2):
        fields = line.split("\t")
        if len(fields) != 4:
            fail("%s:%d: %d fields, expected 4" % (path, number, len(fields)))
        try:
            rates[fields[0]] = float(fields[1])
        except ValueError:
            fail("%s:%d: rate %r is not a number" % (path, number, fields[1]))
    return rates


# report

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", help="sign-off output folder of the block")
    parser.add_argument("--figures", help="power by class (default: report.json of the folder)")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of the cells and macros")
    parser.add_argument("--top", default="lva")
    parser.add_argument("--instances", help="instance power table (default: power/instances.tsv of the folder)")
    parser.add_argument("--activity", help="pin activity (default: activity/activity.tcl of the folder)")
    parser.add_argument("--groups", type=int, default=60, help="register groups listed by power")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    if not args.signoff and not (args.figures and args.instances and args.activity):
        fail("give --signoff, or --figures, --instances and --activity")
    folder = args.signoff or ""
    report_path = args.figures or os.path.join(folder, "report.json")
    instances_path = args.instances or os.path.join(folder, "power", "instances.tsv")
    activity_path = args.activity or os.path.join(folder, "activity", "activity.tcl")

    figures = read_figures(report_path)
    table = read_instances(instances_path)
    rates = read_activity(activity_path)
    cells = {}
    for path in args.liberty:
        cells.update(read_liberty(path))
    instances, ports = read_netlist(args.netlist, args.top)
    design = Design(instances, ports, cells)

    # fill and antenna cells are in the layout but not in the netlist
    physical = set()
    for name in set(table) - set(design.cell):
        cell = cells.get(table[name][0])
        if cell is not None and "output" not in cell["pins"].values():
            physical.add(name)
    missing = sorted(set(table) - set(design.cell) - physical)
    extra = sorted(set(design.cell) - set(table))
    if missing or extra:
        fail("instance table and netlist differ: %d only in the table (%s), %d only in the netlist (%s)"
             % (len(missing), " ".join(missing[:3]), len(extra), " ".join(extra[:3])))
    for name, (cell, values) in table.items():
        if name not in physical and cell != design.cell[name]:
            fail("instance %s is %s in the table and %s in the netlist" % (name, cell, design.cell[name]))

    window_rows = {named_row(name) for name in design.cell if WINDOW.match(name)}
    rows = row_order(window_rows)
    row_of, how = assign_rows(design, rows)
    for name in physical:
        row_of[name], how[name] = PHYSICAL_ROW, "no output"
        design.kind[name] = "logic"
    if PHYSICAL_ROW in row_of.values():
        rows.append(PHYSICAL_ROW)

    # power by row and kind
    power = defaultdict(lambda: defaultdict(float))
    count = defaultdict(Counter)
    for name, (cell, values) in table.items():
        row = row_of[name]
        power[row][design.kind[name]] += values[3] * 1e3
        count[row][design.kind[name]] += 1
    table_total = sum(values[3] for cell, values in table.values()) * 1e3
    rows_total = sum(sum(power[row].values()) for row in rows)
    if abs(table_total - figures["power_mw"]) > 1e-3 * figures["power_mw"]:
        fail("instance table sums to %.3f mW, the class figures to %.3f mW: not the same run" % (
            table_total, figures["power_mw"]))

    # clock rates
    if "clk" not in rates or rates["clk"] <= 0:
        fail("%s: no rate for the port clk" % activity_path)
    clk_rate = rates["clk"]
    ungated, gated, buffer_gate = clock_domains(design, ["clk", "cfg_clk"])
    flops = [name for name in design.cell if design.kind[name] == "flop"]
    clock_ratio = {}
    for name in flops:
        pin = name + ".CLK"
        if pin not in rates:
            fail("%s: no rate for %s" % (activity_path, pin))
        clock_ratio[name] = rates[pin] / clk_rate
    domain = {}
    for port in ("clk", "cfg_clk"):
        for name in ungated[port] | gated[port]:
            domain[name] = port
    unclocked = [name for name in flops if name not in domain]

    out = []
    write = out.append
    write("power by class    %s" % report_path)
    write("instance power    %s" % instances_path)
    write("pin activity      %s" % activity_path)
    write("netlist           %s" % args.netlist)
    if "workload_ns" in figures:
        write("workload          %.1f ns" % figures["workload_ns"])
    write("clk               %.5g transitions/s (%.2f MHz)" % (clk_rate, clk_rate / 2e6))
    write("")

    write("Power by class (mW)")
    for key, label in CLASS_FIGURES:
        write("  %-15s %9.3f" % (label, figures[key]))
    groups = sum(figures[key] for key in ("clock_power_mw", "sequential_power_mw",
                                          "combinational_power_mw", "macro_power_mw"))
    parts = sum(figures[key] for key in ("internal_power_mw", "switching_power_mw", "leakage_power_mw"))
    write("  clock + sequential + combinational + macro = %.3f mW" % groups)
    write("  internal + switching + leakage = %.3f mW" % parts)
    write("")

    write("Power by unit (instance table, mW)")
    header = "  %-38s %6s %9s %9s %9s %9s %9s %6s" % ("unit", "cells", "flops", "gates", "logic", "macros",
                                                  "total", "share")
    write(header)
    for row in rows:
        total = sum(power[row].values())
        write("  %-38s %6d %9.3f %9.3f %9.3f %9.3f %9.3f %5.1f%%" % (
            row, sum(count[row].values()), power[row]["flop"], power[row]["gate"], power[row]["logic"],
            power[row]["macro"], total, 100.0 * total / table_total))
    kind_totals = [sum(power[row][kind] for row in rows) for kind in KINDS]
    write("  %-38s %6d %9.3f %9.3f %9.3f %9.3f %9.3f" % (
        "sum of rows", len(table), *kind_totals, rows_total))
    write("  sum of the instance table %.3f mW, total of the class figures %.3f mW, rows minus table %.6f mW" % (
        table_total, figures["power_mw"], rows_total - table_total))
    write("")
    spares = [name for name in table if name.startswith("spare_")]
    if spares:
        parts = [sum(table[name][1][index] for name in spares) * 1e3 for index in range(4)]
        on_clock = [name for name in spares if name in domain]
        write("Spare cells: %d cells, internal %.4f, switching %.4f, leakage %.4f, total %.4f mW" % (len(spares), *parts))
        write("  %.1f%% of the leakage and %.2f%% of the total; %d spare flip-flops or gates on a clock" % (
            100.0 * parts[2] / figures["leakage_power_mw"], 100.0 * parts[3] / table_total, len(on_clock)))
        write("")
    how_counts = Counter(how.values())
    lost_power = sum(table[name][1][3] for name in how if how[name] in ("forward", "backward")) * 1e3
    write("Cells without a unit's name: %d cells, %.3f mW" % (
        how_counts["forward"] + how_counts["backward"], lost_power))
    write("  Each is counted in the unit that owns the most of the distinct flip-flops, clock gates and macros")
    write("  that it reaches forward through logic (majority, ties to the earlier row).")
    write("  %d cells reach a register forward; %d reach none (they feed output ports only) and go to the unit" % (
        how_counts["forward"], how_counts["backward"]))
    write("  whose registers drive them, found the same way backward.")
    write("  %d cells kept a unit's name; %d fill and antenna cells have no output." % (
        how_counts["name"], how_counts["no output"]))
    moved = defaultdict(lambda: [0, 0.0])
    for name, method in how.items():
        if method in ("forward", "backward"):
            moved[row_of[name]][0] += 1
            moved[row_of[name]][1] += table[name][1][3] * 1e3
    write("  %-38s %6s %9s" % ("unit", "cells", "mW"))
    for row in rows:
        if row in moved:
            write("  %-38s %6d %9.3f" % (row, moved[row][0], moved[row][1]))
    write("")

    write("Clock gating (clocked = CLK pin transitions / clk transitions)")
    write("  %-38s %6s %8s %8s %9s" % ("unit", "flops", "clocked", "stopped", "ungated"))
    all_ratios = []
    all_ungated = 0
    for row in rows:
        members = [name for name in flops if row_of[name] == row]
        if not members:
            continue
        ratio = sum(clock_ratio[name] for name in members) / len(members)
        plain = sum(1 for name in members if name in ungated["clk"])
        write("  %-38s %6d %7.1f%% %7.1f%% %9d" % (row, len(members), 100 * ratio, 100 * (1 - ratio), plain))
        # spare flip-flops are never clocked, so they stay out of the block's share
        if row == "spare cells":
            continue
        all_ratios.extend(clock_ratio[name] for name in members)
        all_ungated += plain
    mean = sum(all_ratios) / len(all_ratios)
    write("  %-38s %6d %7.1f%% %7.1f%% %9d" % ("all flip-flops but the spares", len(all_ratios), 100 * mean,
                                               100 * (1 - mean), all_ungated))
    cfg_members = [name for name in flops if domain.get(name) == "cfg_clk"]
    if cfg_members and rates.get("cfg_clk", 0) > 0:
        own = sum(clock_ratio[name] for name in cfg_members) / len(cfg_members) * clk_rate / rates["cfg_clk"]
        write("  The %d flip-flops on cfg_clk are compared with clk's rate as well; against cfg_clk's own rate" % (
            len(cfg_members)))
        write("  (%.1f%% of clk's) they are clocked in %.1f%% of its cycles." % (
            100 * rates["cfg_clk"] / clk_rate, 100 * own))
    write("")

    write("Clock tree from the netlist")
    for port in ("clk", "cfg_clk"):
        write("  %-8s %5d flip-flops through buffers alone, %5d behind a clock gate (sg13g2_slgcp_1)" % (
            port, len(ungated[port]), len(gated[port])))
    write("  %5d flip-flops on neither clock through buffers and gates" % len(unclocked))
    for name in unclocked[:10]:
        write("    %s" % name)
    write("")

    write("Clock tree buffers by the clock gate that drives them (gates of a unit together)")
    tree = defaultdict(lambda: [0, 0.0])
    for name in design.cell:
        if row_of[name] != CLOCK_ROW:
            continue
        port, gate = buffer_gate.get(name, (None, None))
        if port is None:
            key = "off the clock trees"
        elif gate is None:
            key = "%s, before any gate" % port
        else:
            key = "%s, after gates of %s" % (port, row_of[gate])
        tree[key][0] += 1
        tree[key][1] += table[name][1][3] * 1e3
    write("  %-60s %6s %9s" % ("part of the tree", "cells", "mW"))
    for key in sorted(tree, key=lambda key: -tree[key][1]):
        write("  %-60s %6d %9.3f" % (key, tree[key][0], tree[key][1]))
    write("")

    write("Flip-flops clocked from clk with no clock gate, by register group")
    by_group = Counter(register_group(name) for name in ungated["clk"])
    group_power = defaultdict(float)
    group_ratio = defaultdict(float)
    for name in ungated["clk"]:
        group_power[register_group(name)] += table[name][1][3] * 1e3
        group_ratio[register_group(name)] += clock_ratio[name]
    write("  %-70s %6s %8s %9s" % ("register group", "flops", "clocked", "mW"))
    for group in sorted(by_group, key=lambda group: (-group_power[group], group)):
        write("  %-70s %6d %7.1f%% %9.3f" % (group, by_group[group], 100 * group_ratio[group] / by_group[group],
                                             group_power[group]))
    write("  %-70s %6d %8s %9.3f" % ("sum", len(ungated["clk"]), "", sum(group_power.values())))

    write("")

    write("Register groups by flip-flop power")
    write("  (clocked: CLK transitions / clk transitions; toggles: output transitions per clk cycle)")
    group_flops = defaultdict(list)
    for name in flops:
        group_flops[register_group(name)].append(name)
    group_total = {group: sum(table[name][1][3] for name in members) * 1e3 for group, members in group_flops.items()}
    ordered = sorted(group_total, key=lambda group: (-group_total[group], group))
    shown = ordered[:args.groups]
    write("  %-70s %-36s %6s %8s %8s %9s" % ("register group", "unit", "flops", "clocked", "toggles", "mW"))
    for group in shown:
        members = group_flops[group]
        clocked = sum(clock_ratio[name] for name in members) / len(members)
        toggles = sum(output_rate(rates, design, cells, name, activity_path) for name in members) / len(members)
        write("  %-70s %-36s %6d %7.1f%% %7.1f%% %9.3f" % (group, row_of[members[0]], len(members), 100 * clocked,
                                                        200 * toggles / clk_rate, group_total[group]))
    rest = ordered[len(shown):]
    write("  %-70s %-36s %6d %8s %8s %9.3f" % ("%d further groups" % len(rest), "", sum(len(group_flops[group])
                                              for group in rest), "", "", sum(group_total[group] for group in rest)))
    write("  %-70s %-36s %6d %8s %8s %9.3f" % ("all flip-flops", "", len(flops), "", "", sum(group_total.values())))

    with open(args.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("power report: %s (rows %.3f mW, instance table %.3f mW, class figures %.3f mW)" % (
        args.output, rows_total, table_total, figures["power_mw"]))


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print("power_report: %s" % error, file=sys.stderr)
        sys.exit(1)
