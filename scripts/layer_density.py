#!/usr/bin/env python3
"""Layer densities of a block's GDS against the density rules of IHP SG13G2.

Layer numbers and rule values are read from the installed kit. Run it with a
Python that has the klayout module.
"""
import argparse
import json
import math
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PDK_ROOT = os.environ.get("PDK_ROOT") or sys.exit("layer_density.py: PDK_ROOT is not set")
KIT = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.tech", "klayout")

# die outline layers by preference (the flow writes its DIEAREA on prBoundary.boundary)
OUTLINE_LAYERS = ("prBoundary.drawing", "prBoundary.boundary", "EdgeSeal.boundary")


def metal_check(number):
    return {
        "layer": f"Metal{number}",
        "add": ("drawing", "filler"),
        "subtract": ("slit",),
        "minimum": (f"M{number}.j", "M1_j" if number == 1 else "Mn_j"),
        "maximum": (f"M{number}.k", "M1_k" if number == 1 else "Mn_k"),
        "window": "MFil_h_w",
        "window_minimum": (f"M{number}Fil.h", "MFil_h"),
        "window_maximum": (f"M{number}Fil.k", "MFil_k"),
    }


def top_metal_check(number):
    return {
        "layer": f"TopMetal{number}",
        "add": ("drawing", "filler"),
        "subtract": ("slit",),
        "minimum": (f"TM{number}.c", f"TM{number}_c"),
        "maximum": (f"TM{number}.d", f"TM{number}_d"),
    }


# each rule as its name and its key in the kit's rule tables
CHECKS = [
    {
        "layer": "Activ",
        "add": ("drawing", "mask", "filler"),
        "subtract": (),
        "minimum": ("AFil.g", "AFil_g"),
        "maximum": ("AFil.g1", "AFil_g1"),
        "window": "AFil_g_w",
        "window_minimum": ("AFil.g2", "AFil_g2"),
        "window_maximum": ("AFil.g3", "AFil_g3"),
    },
    {
        "layer": "GatPoly",
        "add": ("drawing", "filler"),
        "subtract": (),
        "minimum": ("GFil.g", "GFil_g"),
    },
    *[metal_check(number) for number in range(1, 6)],
    *[top_metal_check(number) for number in (1, 2)],
]


class InputError(Exception):
    pass


class TileAreas(db.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, column, row, tile, area, dbu, clip):
        self.areas[(tile.left, tile.bottom)] = area


def read_layer_numbers(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise InputError(f"cannot read layer properties {path}: {error}")
    numbers = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if name and source:
            numbers[name.strip()] = (int(source.group(1)), int(source.group(2)))
    return numbers


def read_rule_values(default_path, process_path):
    # process values override the defaults, as in the kit's density deck
    values = {}
    for path in (default_path, process_path):
        try:
            with open(path) as handle:
                values.update(json.load(handle)["drc_rules"])
        except (OSError, ValueError, KeyError) as error:
            raise InputError(f"cannot read rule values {path}: {error}")
    return values


def rule_value(values, rule):
    name, key = rule
    if key not in values:
        raise InputError(f"rule {name} has no value ({key}) in the kit's rule tables")
    return float(values[key])


def lookup(numbers, name):
    if name not in numbers:
        raise InputError(f"layer {name} is not in the kit's layer properties")
    return numbers[name]


def load(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"cannot read {path}: {error}".strip())
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise InputError(f"{path} has no cell {top_name}")
        return layout, top
    tops = layout.top_cells()
    if len(tops) != 1:
        names = ", ".join(cell.name for cell in tops) or "none"
        raise InputError(f"{path} needs exactly one top cell, found: {names}")
    return layout, tops[0]


def merged_region(layout, top, layer_numbers, store):
    indexes = [layout.find_layer(layer, datatype) for layer, datatype in layer_numbers]
    indexes = [index for index in indexes if index is not None]
    if not indexes:
        return db.Region()
    hierarchical = db.Region(db.RecursiveShapeIterator(layout, top, indexes), store)
    hierarchical.merge()

    # The hierarchical merge can leave polygons of different cells
    # overlapping, as it does on Via1 of the kit's SRAMs, so its result is
    # merged once more flat. A flat merge alone is several times slower on the
    # SRAM arrays.
    region = db.Region()
    region.insert(hierarchical)
    region.merge()
    return region


def describe_contents(layout, top):
    counts = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        counts[name] = counts.get(name, 0) + instance.size()

    groups = {}
    for name, count in counts.items():
        groups.setdefault(name.split("_")[0], {})[name] = count

    lines = []
    for prefix in sorted(groups, key=lambda key: -sum(groups[key].values())):
        group = groups[prefix]
        text = f"  {prefix}_*: {sum(group.values())} instances of {len(group)} cells"
        if len(group) <= 4:
            text += " (" + ", ".join(f"{name} x{group[name]}" for name in sorted(group)) + ")"
        lines.append(text)

    # A cell that the GDS merge did not find is left as an empty shell, and
    # its layers would be missing from every figure. Only the top's own
    # children are checked, because the SRAM layouts hold empty cells.
    empty = sorted(layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty())
    return lines, empty


def window_starts(low, high, size, step):
    if high - low <= size:
        return [low]
    count = 1 + (high - low - size) // step
    starts = [low + index * step for index in range(count)]
    if starts[-1] + size < high:
        starts.append(high - size)
    return starts


def window_densities(layout, region, die, die_box, size, step, threads):
    """Density of every window, summed from step-sized tiles."""
    dbu = layout.dbu
    windows = [
        (x, y)
        for y in window_starts(die_box.bottom, die_box.top, size, step)
        for x in window_starts(die_box.left, die_box.right, size, step)
    ]
    span = -(-size // step)

    # One tiling pass for each offset of the window grid, because the windows
    # placed against the top and right edges are off the step grid.
    tiles = {}
    for offset in sorted({((x - die_box.left) % step, (y - die_box.bottom) % step) for x, y in windows}):
        origin_x = die_box.left + offset[0]
        origin_y = die_box.bottom + offset[1]
        processor = db.TilingProcessor()
        processor.threads = threads
        processor.dbu = dbu
        processor.tile_size(step * dbu, step * dbu)
        processor.tile_origin(origin_x * dbu, origin_y * dbu)
        columns = max(span, math.ceil((die_box.right - origin_x) / step))
        rows = max(span, math.ceil((die_box.top - origin_y) / step))
        processor.tiles(columns, rows)
        processor.input("layer", region)
        receiver = TileAreas()
        processor.output("areas", receiver)

        # the polygons are merged already, so each tile sums them as they are
        processor.queue("layer.merged_semantics = false; _output(areas, layer.area(_tile.bbox))")
        processor.execute("layer density")
        for (left, bottom), area in receiver.areas.items():
            tiles[(offset, round((left - origin_x) / step), round((bottom - origin_y) / step))] = area

    densities = []
    for x, y in windows:
        offset = ((x - die_box.left) % step, (y - die_box.bottom) % step)
        column = (x - die_box.left - offset[0]) // step
        row = (y - die_box.bottom - offset[1]) // step
        area = 0
        for index_x in range(column, column + span):
            for index_y in range(row, row + span):
                key = (offset, index_x, index_y)
                if key not in tiles:
                    raise RuntimeError(f"no tile {key} for the window at ({x * dbu:.2f}, {y * dbu:.2f})")
                area += tiles[key]
        box = db.Box(x, y, min(x + size, die_box.right), min(y + size, die_box.top))
        densities.append((area / die.area(box), box))
    return densities


def percent(value):
    return f"{100.0 * value:.2f}"


def window_text(box, dbu):
    return f"({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f})"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, when the file has more than one")
    parser.add_argument("--kit", default=KIT, help="the kit's klayout folder (default %(default)s)")
    parser.add_argument("--threads", type=int, default=4, help="threads for merging and windows (default %(default)s)")
    parser.add_argument("--windows", action="store_true", help="also list the density of every window")
    arguments = parser.parse_args()

    started = time.monotonic()
    try:
        numbers = read_layer_numbers(os.path.join(arguments.kit, "tech", "sg13g2.lyp"))
        rule_tables = (
            os.path.join(arguments.kit, "tech", "drc", "rule_decks", "sg13g2_tech_default.json"),
            os.path.join(arguments.kit, "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json"),
        )
        values = read_rule_values(*rule_tables)
        for name in OUTLINE_LAYERS:
            lookup(numbers, name)
        for check in CHECKS:
            for purpose in check["add"] + check["subtract"]:
                lookup(numbers, f"{check['layer']}.{purpose}")
            for key in ("minimum", "maximum", "window_minimum", "window_maximum"):
                if key in check:
                    rule_value(values, check[key])
            if "window" in check:
                rule_value(values, ("window", check["window"]))

        layout, top = load(arguments.gds, arguments.top)
    except InputError as error:
        print(f"layer_density: error: {error}", file=sys.stderr)
        return 2

    dbu = layout.dbu
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    print(f"file: {arguments.gds}")
    print(f"rules: the kit's density deck (tech/drc/rule_decks/density.drc), values from {', '.join(rule_tables)}")
    print(f"top cell: {top.name}")

    contents, empty = describe_contents(layout, top)
    print("instances in the top cell:")
    print("\n".join(contents) if contents else "  none")
    if empty:
        print(f"layer_density: error: cells without layout: {', '.join(empty)}", file=sys.stderr)
        return 2

    # die outline
    for name in OUTLINE_LAYERS:
        die = merged_region(layout, top, [numbers[name]], store)
        if not die.is_empty():
            outline = f"{name} {numbers[name][0]}/{numbers[name][1]}"
            break
    else:
        die = db.Region(top.bbox())
        outline = "bounding box of the top cell, no outline layer found"
    die_box = die.bbox()
    die_area = die.area()
    if die_area == 0:
        print("layer_density: error: the die outline has no area", file=sys.stderr)
        return 2
    print(f"die: {die_box.width() * dbu:.2f} x {die_box.height() * dbu:.2f} um, from {outline}")

    rows = []
    misses = []
    outside = []
    absent = []
    grids = {}
    window_lines = []
    for check in CHECKS:
        layer = check["layer"]
        added = [numbers[f"{layer}.{purpose}"] for purpose in check["add"]]
        removed = [numbers[f"{layer}.{purpose}"] for purpose in check["subtract"]]
        region = merged_region(layout, top, added, store)
        if removed:
            region -= merged_region(layout, top, removed, store)
        if region.is_empty():
            absent.append(layer)
        elif not region.bbox().inside(die_box):
            outside.append(layer)
        density = region.area(die_box) / die_area

        limits = []
        results = []
        for key, sense in (("minimum", ">="), ("maximum", "<=")):
            if key in check:
                limit = rule_value(values, check[key])
                results.append((check[key][0], density, sense, limit, None))
                limits.append(f"{check[key][0]} {sense} {100 * limit:g}")

        low = high = None
        if "window" in check:
            size_um = rule_value(values, ("window", check["window"]))
            size = int(round(size_um / dbu))

            # The kit's deck steps its windows by half their size and adds a
            # row and column against the top and right edges. A window between
            # those positions is not checked, here or there.
            step = size // 2
            densities = window_densities(layout, region, die, die_box, size, step, arguments.threads)
            grids[(size_um, step * dbu)] = len(densities)
            low = min(densities, key=lambda item: item[0])
            high = max(densities, key=lambda item: item[0])
            for key, sense, extreme in (("window_minimum", ">=", low), ("window_maximum", "<=", high)):
                limit = rule_value(values, check[key])
                results.append((check[key][0], extreme[0], sense, limit, extreme[1]))
                limits.append(f"{check[key][0]} {sense} {100 * limit:g}")
            limits.append(f"window {size_um:g} um")
            window_lines += [f"  {layer} {window_text(box, dbu)}: {percent(value)}" for value, box in densities]

        failed = []
        for rule, measured, sense, limit, box in results:
            if measured >= limit if sense == ">=" else measured <= limit:
                continue
            failed.append(rule)
            place = "over the die" if box is None else f"in window {window_text(box, dbu)}"
            misses.append(f"{rule}: {percent(measured)}% {place}, limit {sense} {100 * limit:g}%")

        source = [f"{number[0]}/{number[1]}" for number in added] + [f"-{number[0]}/{number[1]}" for number in removed]
        rows.append((
            layer,
            " ".join(source),
            percent(density),
            percent(low[0]) if low else "-",
            percent(high[0]) if high else "-",
            ", ".join(limits),
            "meets" if not failed else "misses " + " ".join(failed),
        ))

    for (size_um, step_um), count in sorted(grids.items()):
        print(f"windows: {size_um:g} x {size_um:g} um, step {step_um:g} um, {count} windows")
    if absent:
        print(f"layers with no shapes: {', '.join(absent)}")
    if outside:
        print(f"layers with shapes outside the die, which are not counted: {', '.join(outside)}")
    print()

    header = ("layer", "GDS", "die %", "window min %", "window max %", "rule limits %", "as drawn, no fill")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print()

    print("rules missed without fill:")
    print("\n".join(f"  {miss}" for miss in misses) if misses else "  none")
    if arguments.windows:
        print("window densities %:")
        print("\n".join(window_lines))
    print(f"elapsed: {time.monotonic() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
