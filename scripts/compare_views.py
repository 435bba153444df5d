#!/usr/bin/env python3
"""Compares the chip-facing views of two releases: Liberty arcs and pin capacitances, LEF pins, antenna values and obstructions."""
import argparse
import os
import sys

from check_views import DESIGN, Table, ViewError, bit_order, cell_pins, parse_liberty, read_output_load, read_text

CORNERS = ("slow", "fast")
DELAY_TABLES = {"cell_rise": "rise", "cell_fall": "fall", "rise_constraint": "rise", "fall_constraint": "fall"}
INTERFACES = (
    ("east out_*", lambda name: name.startswith("out_")),
    ("north ref_*", lambda name: name.startswith("ref_")),
    ("west vec_*", lambda name: name.startswith("vec_")),
    ("south cfg_*", lambda name: name.startswith("cfg_")),
    ("south scan_*, test_mode", lambda name: name.startswith("scan_") or name == "test_mode"),
    ("south clk, rst_n", lambda name: name in ("clk", "rst_n")),
)
MEASURES = (
    ("clock-to-output, late", "rising_edge", "late", max),
    ("clock-to-output, early", "rising_edge", "early", min),
    ("setup", "setup_rising", "late", max),
    ("hold", "hold_rising", "late", max),
)
ANTENNA_SUMMARY = ("ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA",
                   "ANTENNAPARTIALCUTAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR")

failures = []


def interface_of(name):
    for label, member in INTERFACES:
        if member(name):
            return label
    return "other"



# liberty

def read_arcs(path, load):
    library = parse_liberty(path)
    templates = {}
    for group in library.children("lu_table_template"):
        variables = [group.simple[f"variable_{axis}"] for axis in (1, 2, 3) if f"variable_{axis}" in group.simple]
        indexes = [[float(value) for value in group.complex[f"index_{axis + 1}"][0].replace(" ", "").split(",")]
                   for axis in range(len(variables))]
        templates[group.name()] = {"variables": variables, "indexes": indexes}
    cells = library.children("cell")
    if len(cells) != 1 or cells[0].name() != DESIGN:
        raise ViewError(f"{path}: expected the one cell {DESIGN}, found {[cell.name() for cell in cells]}")
    pins = {}

    def add_pin(name, group, inherited):
        attributes = dict(inherited)
        attributes.update(group.simple)
        if "capacitance" not in attributes:
            raise ViewError(f"{path}: pin {name} has no capacitance")
        capacitance = float(attributes["capacitance"])
        # The output load axis starts at the pin's own wire, so the outside
        # load of the constraints is added to it.
        point = {"input_net_transition": 0.0, "related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                 "total_output_net_capacitance": capacitance + load}
        arcs = {}
        for timing in group.children("timing"):
            key = (timing.simple.get("related_pin", "-"), timing.simple.get("timing_type", "combinational"),
                   timing.simple.get("timing_sense", "-"), "early" if "sdf_cond" in timing.simple else "late")
            values = {}
            for table in timing.groups:
                if table.kind in DELAY_TABLES:
                    values[DELAY_TABLES[table.kind]] = Table(table, templates, path).lookup(point)
            if not values:
                raise ViewError(f"{path}: pin {name}: arc {' '.join(key)} has no delay or constraint table")
            number = 1
            while key + (number,) in arcs:
                number += 1
            arcs[key + (number,)] = values
        pins[name] = {"direction": attributes.get("direction", ""), "capacitance": capacitance, "arcs": arcs}

    cell = cells[0]
    for name, group, inherited in cell_pins(library, cell, path, ("direction",)):
        add_pin(name, group, inherited)
    if not pins:
        raise ViewError(f"{path}: no pins")
    return pins


# lef

HEADER_WORDS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}
MACRO_WORDS = {"CLASS", "FOREIGN", "SYMMETRY", "SITE"}
PIN_WORDS = {"SHAPE", "TAPERRULE", "NETEXPR", "MUSTJOIN"}


def read_lef(path):
    macro = None
    pin = None
    block = None
    layer = None
    units = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        where = f"{path}: line {number}"
        keyword = words[0]
        if units:
            units = keyword != "END"
        elif macro is None:
            if keyword == "MACRO":
                macro = {"name": words[1], "size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": {}}
            elif keyword == "UNITS":
                units = True
            elif keyword not in HEADER_WORDS and words != ["END", "LIBRARY"]:
                raise ViewError(f"{where}: cannot read {line.strip()!r}")
        elif block == "OBS":
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and layer:
                macro["obstructions"].setdefault(layer, []).append(rectangle(words, where))
            elif keyword == "END" and len(words) == 1:
                block = None
            else:
                raise ViewError(f"{where}: cannot read {line.strip()!r} in OBS")
        elif block == "PORT":
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and layer:
                pin["shapes"].append((layer,) + rectangle(words, where))
            elif keyword == "END" and len(words) == 1:
                block = "PIN"
            else:
                raise ViewError(f"{where}: cannot read {line.strip()!r} in a port of {pin['name']}")
        elif block == "PIN":
            if keyword in ("DIRECTION", "USE") and len(words) == 2:
                pin[keyword.lower()] = words[1]
            elif keyword == "ANTENNAMODEL":
                pin["antenna"][(keyword, "")] = words[1]
            elif keyword.startswith("ANTENNA") and len(words) in (2, 4):
                layer_name = words[3] if len(words) == 4 and words[2] == "LAYER" else ""
                key = (keyword, layer_name)
                if key in pin["antenna"]:
                    raise ViewError(f"{where}: {keyword} given twice for {layer_name or 'the pin'} of {pin['name']}")
                pin["antenna"][key] = float(words[1])
            elif keyword == "PORT":
                block = "PORT"
                layer = None
            elif keyword == "END" and words[1:] == [pin["name"]]:
                block = None
            elif keyword not in PIN_WORDS:
                raise ViewError(f"{where}: cannot read {line.strip()!r} in pin {pin['name']}")
        elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN" and len(words) == 3:
            macro["origin"] = (float(words[1]), float(words[2]))
        elif keyword == "PIN":
            if words[1] in macro["pins"]:
                raise ViewError(f"{where}: pin {words[1]} given twice")
            pin = {"name": words[1], "direction": "", "use": "SIGNAL", "antenna": {}, "shapes": []}
            macro["pins"][words[1]] = pin
            block = "PIN"
        elif keyword == "OBS":
            block = "OBS"
            layer = None
        elif keyword == "END" and words[1:] == [macro["name"]]:
            break
        elif keyword not in MACRO_WORDS:
            raise ViewError(f"{where}: cannot read {line.strip()!r} in macro {macro['name']}")
    else:
        raise ViewError(f"{path}: no complete MACRO")
    if macro["name"] != DESIGN or macro["size"] is None or not macro["pins"]:
        raise ViewError(f"{path}: macro {macro['name']} without a size or pins")
    return macro


def rectangle(words, where):
    values = [value for value in words[1:] if value != "MASK"]
    if len(values) not in (4, 5):
        raise ViewError(f"{where}: cannot read the rectangle {' '.join(words)}")
    x1, y1, x2, y2 = (round(float(value), 4) for value in values[-4:])
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# report

def difference(old, new):
    return None if old is None or new is None else new - old


def number(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


def signed(value, digits=3):
    return "-" if value is None else f"{value:+.{digits}f}"


def compare_liberty(corner, old, new, lines, changes, arc_changes):
    lines.append(f"Liberty, {corner} corner: capacitance in pF, arcs in ns")
    lines.append(f"{'pin':20} {'related':9} {'timing type':20} {'sense':15} {'times':5}"
                 f" {'rise 1.3':>9} {'rise 1.4':>9} {'change':>8} {'fall 1.3':>9} {'fall 1.4':>9} {'change':>8}")
    only = sorted(set(old) ^ set(new), key=bit_order)
    for name in only:
        release = "1.3" if name in old else "1.4"
        failures.append(f"{corner} Liberty: pin {name} only in release {release}")
        lines.append(f"{name:20} only in release {release}")
    for name in sorted(set(old) & set(new), key=bit_order):
        before, after = old[name], new[name]
        if before["direction"] != after["direction"]:
            failures.append(f"{corner} Liberty: pin {name} is {before['direction']} in 1.3, {after['direction']} in 1.4")
        capacitance = after["capacitance"] - before["capacitance"]
        changes.append(("capacitance", corner, name, "", before["capacitance"], after["capacitance"], capacitance))
        lines.append(f"{name:20} {before['direction']:9} {'capacitance':20} {'':15} {'':5}"
                     f" {before['capacitance']:9.4f} {after['capacitance']:9.4f} {capacitance:+8.4f}")
        for key in sorted(set(before["arcs"]) | set(after["arcs"])):
            related, kind, sense, variant, index = key
            label = kind + (f" #{index}" if index > 1 else "")
            first, second = before["arcs"].get(key), after["arcs"].get(key)
            if first is None or second is None:
                arc_changes.append((corner, name, related, label, sense, variant, "added" if first is None else "removed"))
            cells = []
            for edge in ("rise", "fall"):
                value_old = first.get(edge) if first else None
                value_new = second.get(edge) if second else None
                change = difference(value_old, value_new)
                cells += [number(value_old), number(value_new), signed(change)]
                if change is not None:
                    changes.append((kind, corner, name, f"{variant} {edge} from {related}", value_old, value_new, change))
            lines.append(f"{'':20} {related:9} {label:20} {sense:15} {variant:5}"
                         f" {cells[0]:>9} {cells[1]:>9} {cells[2]:>8} {cells[3]:>9} {cells[4]:>9} {cells[5]:>8}")
    lines.append("")


def shape_text(shapes):
    return "; ".join(f"{layer} ({x1:g} {y1:g}) ({x2:g} {y2:g})" for layer, x1, y1, x2, y2 in shapes)


def compare_lef(old, new, lines, antenna_changes):
    lines.append("LEF: macro and pins")
    if old["size"] != new["size"] or old["origin"] != new["origin"]:
        failures.append(f"LEF: size {old['size']} origin {old['origin']} in 1.3, size {new['size']} origin {new['origin']} in 1.4")
    lines.append(f"size 1.3 {old['size'][0]:g} x {old['size'][1]:g} um, 1.4 {new['size'][0]:g} x {new['size'][1]:g} um")
    equal = 0
    for name in sorted(set(old["pins"]) ^ set(new["pins"]), key=bit_order):
        release = "1.3" if name in old["pins"] else "1.4"
        failures.append(f"LEF: pin {name} only in release {release}")
        lines.append(f"{name:20} only in release {release}")
    lines.append(f"{'pin':20} {'direction':9} {'layers':20} {'shapes':>6}  shape check")
    for name in sorted(set(old["pins"]) & set(new["pins"]), key=bit_order):
        before, after = old["pins"][name], new["pins"][name]
        layers = "/".join(sorted({shape[0] for shape in after["shapes"]})) or "none"
        faults = []
        if (before["direction"], before["use"]) != (after["direction"], after["use"]):
            faults.append(f"{before['direction']} {before['use']} in 1.3, {after['direction']} {after['use']} in 1.4")
        if sorted(before["shapes"]) != sorted(after["shapes"]):
            removed = sorted(set(before["shapes"]) - set(after["shapes"]))
            added = sorted(set(after["shapes"]) - set(before["shapes"]))
            faults.append(f"shapes differ, 1.3 only {shape_text(removed[:3])}, 1.4 only {shape_text(added[:3])}")
        if not after["shapes"]:
            faults.append("no shape")
        for fault in faults:
            failures.append(f"LEF: pin {name}: {fault}")
        equal += not faults
        lines.append(f"{name:20} {after['direction']:9} {layers:20} {len(after['shapes']):6}  "
                     + ("; ".join(faults) if faults else "equal"))
    lines.append("")

    lines.append("LEF: antenna values by pin (areas in um2, ratios as written)")
    lines.append(f"{'pin':20} {'property':28} {'layer':10} {'1.3':>12} {'1.4':>12} {'change':>12}")
    for name in sorted(set(old["pins"]) & set(new["pins"]), key=bit_order):
        before, after = old["pins"][name]["antenna"], new["pins"][name]["antenna"]
        for key in sorted(set(before) | set(after)):
            first, second = before.get(key), after.get(key)
            if isinstance(first, str) or isinstance(second, str):
                lines.append(f"{name:20} {key[0]:28} {key[1] or '-':10} {first or '-':>12} {second or '-':>12}"
                             f" {'same' if first == second else 'changed':>12}")
                if first != second:
                    antenna_changes.append((key[0], name, key[1], first, second, None))
                continue
            change = difference(first, second)
            antenna_changes.append((key[0], name, key[1], first, second, change))
            lines.append(f"{name:20} {key[0]:28} {key[1] or '-':10} {number(first, 4):>12} {number(second, 4):>12}"
                         f" {signed(change, 4) if change is not None else ('added' if first is None else 'removed'):>12}")
    lines.append("")
    return equal


def obstruction_summary(shapes):
    area = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in shapes)
    box = (min(s[0] for s in shapes), min(s[1] for s in shapes), max(s[2] for s in shapes), max(s[3] for s in shapes))
    return len(shapes), area, box


def compare_obstructions(old, new, lines):
    lines.append("LEF: obstructions by layer (summed rectangle area, overlaps counted twice)")
    lines.append(f"{'layer':10} {'count 1.3':>9} {'count 1.4':>9} {'area 1.3 um2':>14} {'area 1.4 um2':>14}"
                 f" {'bounding box 1.4 um':32} same")
    changed = []
    for layer in sorted(set(old) | set(new)):
        first = obstruction_summary(old[layer]) if layer in old else (0, 0.0, None)
        second = obstruction_summary(new[layer]) if layer in new else (0, 0.0, None)
        same = sorted(old.get(layer, [])) == sorted(new.get(layer, []))
        if not same:
            changed.append(layer)
        box = second[2] or first[2]
        box_text = f"({box[0]:g} {box[1]:g}) ({box[2]:g} {box[3]:g})" if box else "-"
        lines.append(f"{layer:10} {first[0]:9} {second[0]:9} {first[1]:14.1f} {second[1]:14.1f} {box_text:32}"
                     f" {'yes' if same else 'no'}")
    lines.append("")
    return changed


def largest(rows):
    rows = [row for row in rows if row[-1] is not None]
    return max(rows, key=lambda row: abs(row[-1])) if rows else None


def summarize(changes, arc_changes, antenna_changes, obstruction_layers, obstructions_changed, pins_equal,
              pin_count, latencies, lines):
    lines.append("Summary")
    lines.append("")
    lines.append(f"Pins: {pins_equal} of {pin_count} LEF pins with equal direction, shapes and layers.")
    if arc_changes:
        lines.append(f"Arcs in one release only: {len(arc_changes)}")
        for corner, name, related, label, sense, variant, state in arc_changes:
            lines.append(f"  {corner} {name} {label} from {related} {sense} {variant}: {state} in 1.4")
    else:
        lines.append("Arcs in one release only: none (every arc of either release is in both, at both corners).")
    lines.append("")

    lines.append("Clock latency (clock tree path arcs at zero clock slew, ns)")
    lines.append(f"{'corner':6} {'clock':8} {'arc':20} {'edge':5} {'1.3':>8} {'1.4':>8} {'change':>8}")
    for row in latencies:
        lines.append(f"{row[0]:6} {row[1]:8} {row[2]:20} {row[3]:5} {number(row[4]):>8} {number(row[5]):>8} {signed(row[6]):>8}")
    lines.append("")

    lines.append("Largest change by interface (ns; worst is the latest, or for early clock-to-output the earliest, value)")
    lines.append(f"{'interface':24} {'measure':24} {'corner':6} {'arcs':>4} {'worst 1.3':>9} {'worst 1.4':>9}"
                 f" {'largest change':>14}  at")
    for label, _ in INTERFACES:
        for title, kind, variant, worst in MEASURES:
            for corner in CORNERS:
                rows = [row for row in changes if row[0] == kind and row[1] == corner and interface_of(row[2]) == label
                        and row[3].startswith(variant + " ")]
                if not rows:
                    continue
                top = largest(rows)
                lines.append(f"{label:24} {title:24} {corner:6} {len(rows):4} {worst(row[4] for row in rows):9.3f}"
                             f" {worst(row[5] for row in rows):9.3f} {top[6]:+14.3f}  {top[2]} {top[3]}")
        rows = [row for row in changes if row[0] == "capacitance" and row[1] == "slow" and interface_of(row[2]) == label]
        if rows:
            top = largest(rows)
            lines.append(f"{label:24} {'pin capacitance, pF':24} {'slow':6} {len(rows):4} {max(r[4] for r in rows):9.4f}"
                         f" {max(r[5] for r in rows):9.4f} {top[6]:+14.4f}  {top[2]}")
    lines.append("")

    # A pin's value can move from one layer to another between layouts, so
    # areas are summed and ratios taken at their largest over the pin's layers.
    lines.append("Largest antenna changes by pin (areas summed over layers in um2, ratios the largest over layers)")
    lines.append(f"{'property':28} {'pins':>4} {'changed':>7} {'layer moved':>11} {'largest change':>14}  at")
    for name in ANTENNA_SUMMARY:
        rows = [row for row in antenna_changes if row[0] == name]
        if not rows:
            continue
        total = sum if "CAR" not in name else max
        by_pin = {}
        for row in rows:
            by_pin.setdefault(row[1], []).append(row)
        pins = []
        moved = 0
        for pin, entries in by_pin.items():
            before = [row[3] for row in entries if row[3] is not None]
            after = [row[4] for row in entries if row[4] is not None]
            moved += {row[2] for row in entries if row[3] is not None} != {row[2] for row in entries if row[4] is not None}
            first = total(before) if before else None
            second = total(after) if after else None
            pins.append((pin, first, second, difference(first, second)))
        changed = sum(1 for row in pins if row[3] is None or abs(row[3]) > 5e-5)
        top = largest(pins)
        where = f"{top[0]} ({number(top[1], 4)} to {number(top[2], 4)})" if top else "-"
        lines.append(f"{name:28} {len(pins):4} {changed:7} {moved:11} {signed(top[3] if top else None, 4):>14}  {where}")
    models = [row for row in antenna_changes if row[0] == "ANTENNAMODEL"]
    lines.append(f"ANTENNAMODEL changed at {len(models)} pins" + (": " + " ".join(row[1] for row in models[:8]) if models else ""))
    lines.append("")

    if obstructions_changed:
        lines.append(f"Obstructions: changed on {' '.join(obstructions_changed)}.")
    else:
        lines.append(f"Obstructions: unchanged on every layer ({' '.join(obstruction_layers)}).")


def latency_rows(corner, old, new):
    rows = []
    for clock in sorted({key[0] for pin in list(old.values()) + list(new.values()) for key in pin["arcs"]} - {"-"}):
        for pin_set, label in ((old, "1.3"), (new, "1.4")):
            if clock not in pin_set:
                raise ViewError(f"{corner} Liberty of release {label}: no pin {clock}, which arcs name as their clock")
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            key = ("-", kind, "positive_unate", "late", 1)
            first, second = old[clock]["arcs"].get(key), new[clock]["arcs"].get(key)
            for edge in ("rise", "fall"):
                value_old = first.get(edge) if first else None
                value_new = second.get(edge) if second else None
                rows.append((corner, clock, kind, edge, value_old, value_new, difference(value_old, value_new)))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="hand-off folder of release 1.3")
    parser.add_argument("--new", required=True, help="hand-off folder of release 1.4")
    parser.add_argument("--base-lef", help="LEF of release 1.3, in place of the one in --base")
    parser.add_argument("--new-lef", help="LEF of release 1.4, in place of the one in --new")
    parser.add_argument("--sdc", default="constraints/lva.sdc", help="constraints that hold the output load")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    lines = [f"Views of release 1.3 ({args.base}) against release 1.4 ({args.new})", ""]
    try:
        load = read_output_load(args.sdc)
        views = {}
        for release, folder in (("1.3", args.base), ("1.4", args.new)):
            for corner in CORNERS:
                views[release, corner] = read_arcs(os.path.join(folder, f"{DESIGN}_{corner}.lib"), load)
        old_lef = read_lef(args.base_lef or os.path.join(args.base, f"{DESIGN}.lef"))
        new_lef = read_lef(args.new_lef or os.path.join(args.new, f"{DESIGN}.lef"))
        lines.append(f"Arcs are read at zero input, clock and constrained-pin slew, as the views' constraints give no"
                     f" port driver, and at the pin's own capacitance plus the constraints' output load of"
                     f" {load:g} pF. Changes are 1.4 minus 1.3.")
        lines.append("")
        changes = []
        arc_changes = []
        latencies = []
        for corner in CORNERS:
            compare_liberty(corner, views["1.3", corner], views["1.4", corner], lines, changes, arc_changes)
            latencies += latency_rows(corner, views["1.3", corner], views["1.4", corner])
        antenna_changes = []
        pins_equal = compare_lef(old_lef, new_lef, lines, antenna_changes)
        obstruction_layers = sorted(set(old_lef["obstructions"]) | set(new_lef["obstructions"]))
        obstructions_changed = compare_obstructions(old_lef["obstructions"], new_lef["obstructions"], lines)
        summarize(changes, arc_changes, antenna_changes, obstruction_layers, obstructions_changed, pins_equal,
                  len(set(old_lef["pins"]) | set(new_lef["pins"])), latencies, lines)
    except (ViewError, IndexError, KeyError, ValueError, OSError) as error:
        detail = error if isinstance(error, ViewError) else f"{type(error).__name__}: {error}"
        failures.append(f"cannot read the views: {detail}")

    lines.append("")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("VIEWS COMPARE FAIL" if failures else "VIEWS COMPARE DONE")
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    summary_start = lines.index("Summary") if "Summary" in lines else len(lines) - len(failures) - 1
    print("\n".join(lines[summary_start:]))
    print(f"report: {args.output}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
