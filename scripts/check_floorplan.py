#!/usr/bin/env python3
"""Holds the placed design and the flow's settings to the floorplan and scan targets."""
import argparse
import glob
import os
import re
import sys

from spare_plan import read_plan

HOME = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def required_environment(name):
    """A setting of the build machine, which the Makefile or the shell must give."""
    value = os.environ.get(name)
    if not value:
        sys.exit(f"{os.path.basename(__file__)}: {name} is not set")
    return value


FLOW_HOME = required_environment("FLOW_HOME")
PDK_ROOT = required_environment("PDK_ROOT")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2")
SRAMS = ("RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist")
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
DEF_ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}

failures = []


def check(condition, message):
    print(("PASS " if condition else "FAIL ") + message)
    if not condition:
        failures.append(message)


def read_lef(paths):
    """Size and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        with open(path) as lef:
            macro = pin = None
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
                elif macro and words[0] == "CLASS" and pin is None:
                    masters[macro]["class"] = words[1]
                elif macro and words[0] == "SIZE":
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    masters[macro]["pins"][pin] = words[1]
                elif macro and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Die, rows, components, pins and nets of a DEF file."""
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": set()}
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / units for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, orient, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((int(x) / units, int(y) / units, int(count_x), int(step_x) / units, orient))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, master, rest = found.groups()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        location = None
        if placed:
            location = (int(placed.group(2)) / units, int(placed.group(3)) / units, placed.group(4), placed.group(1))
        design["components"][unescape(name)] = (master, location)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in re.split(r"\n\s*- ", "\n" + section):
        words = entry.split()
        if not words:
            continue
        name = unescape(words[0])
        layers = re.findall(r"\+ LAYER (\S+)", entry)
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        special = "+ SPECIAL" in entry
        location = (int(placed.group(2)) / units, int(placed.group(3)) / units) if placed else None
        design["pins"][name] = {"layers": layers, "location": location, "special": special}
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\S+)", section.group(1)))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        found = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, rest = found.groups()
        # connections come first, routing and properties after the first "+"
        rest = re.split(r"\s\+\s", rest, maxsplit=1)[0]
        connections = [(unescape(inst), unescape(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)]
        design["nets"][unescape(name)] = connections
    return design


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
                if found:
                    settings[found.group(1)] = found.group(2)
    return settings


def memory_key(name):
    for pattern, key in ((r"u_ref_(prev|next)_([0-2])\W+u_macro$", None),
                         (r"u_vector_pairs\W+u_macro$", "vector_pairs"),
                         (r"u_depth_map\W+u_macro$", "depth_map")):
        found = re.search(pattern, name)
        if found:
            return key or "%s_%s" % found.groups()
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan after the scan swap")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--settings", nargs="+", default=[os.path.join(HOME, "flow", "config.mk")])
    parser.add_argument("--start-log", required=True, help="log of the starting utilization of the synthesized netlist")
    parser.add_argument("--spares", default=os.path.join(HOME, "flow", "spares.cfg"), help="plan of the spare cells")
    args = parser.parse_args()

    lefs = [os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", name + ".lef") for name in SRAMS]
    masters = read_lef(lefs)
    settings = read_settings(args.settings)
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)

    # outline, against the frozen figures of the settings
    for key in ("DIE_AREA", "CORE_AREA"):
        check(key in settings, "%s is set in the flow settings" % key)
    die_left, die_bottom, die_right, die_top = placed["die"]
    rows = placed["rows"]
    core_left = min(row[0] for row in rows)
    core_bottom = min(row[1] for row in rows)
    core_right = max(row[0] + row[2] * row[3] for row in rows)
    core_top = max(row[1] for row in rows) + masters_row_height(masters)
    aspect = (die_right - die_left) / (die_top - die_bottom)
    check(abs(aspect - 1.6) <= 0.01, "outline %.2f x %.2f um, aspect %.3f (1.6:1, wide side horizontal)"
          % (die_right - die_left, die_top - die_bottom, aspect))
    for key, found in (("DIE_AREA", (die_left, die_bottom, die_right, die_top)),
                       ("CORE_AREA", (core_left, core_bottom, core_right, core_top))):
        frozen = tuple(float(value) for value in settings.get(key, "0 0 0 0").split())
        check(all(abs(a - b) < 0.005 for a, b in zip(found, frozen)),
              "%s of the placed design %s um equals the frozen %s um" % (
                  key.split("_")[0].lower(), " ".join("%.2f" % value for value in found),
                  " ".join("%.2f" % value for value in frozen)))
    margins = (core_left - die_left, core_bottom - die_bottom, die_right - core_right, die_top - core_top)
    check(all(17.0 <= margin <= 24.0 for margin in margins),
          "core margins %.2f %.2f %.2f %.2f um (20 um, to the placement grid)" % margins)

    # starting utilization of the synthesized netlist in the fixed core, for the record
    # The 53% window applies only where scripts/outline.py derives a new outline.
    with open(args.start_log) as handle:
        found = re.findall(r"^starting utilization ([0-9.]+)%", handle.read(), re.M)
    check(len(found) == 1, "one starting utilization in %s" % args.start_log)
    if len(found) == 1:
        print("INFO starting utilization of the synthesized netlist %.2f%% in the fixed core" % float(found[0]))

    # the same after the floorplan's buffer removal and scan swap, for the record
    core_area = (core_right - core_left) * (core_top - core_bottom)
    cell_area = 0.0
    for name, (master, location) in floorplan["components"].items():
        if master not in masters:
            check(False, "floorplan: master %s of %s is in no LEF" % (master, name))
            continue
        width, height = masters[master]["size"]
        cell_area += width * height
    print("INFO utilization of the floorplan DEF %.2f%%" % (100.0 * cell_area / core_area))

    # macros
    halo_x, halo_y = (float(value) for value in settings.get("MACRO_PLACE_HALO", "").split()) \
        if settings.get("MACRO_PLACE_HALO") else (None, None)
    check(halo_x is not None, "MACRO_PLACE_HALO is set in the flow settings")
    memories = {}
    for name, (master, location) in placed["components"].items():
        if masters.get(master, {}).get("class") != "BLOCK":
            continue
        key = memory_key(name)
        check(key is not None and location is not None, "macro %s is a planned memory and placed" % name)
        if key and location:
            width, height = masters[master]["size"]
            orient = DEF_ORIENT.get(location[2], location[2])
            memories[key] = (location[0], location[1], location[0] + width, location[1] + height, orient)
    row_height = masters_row_height(masters)
    north = ["prev_0", "prev_1", "next_0", "next_1"]
    south = ["vector_pairs", "prev_2", "next_2", "depth_map"]
    check(set(memories) == set(north + south), "eight memories found: %s" % ", ".join(sorted(memories)))
    if set(memories) == set(north + south):
        for key in north:
            left, bottom, right, top, orient = memories[key]
            check(orient == "R0" and core_top - top < row_height,
                  "%s: %s, top %.2f against the core top %.2f (R0 on the north edge)" % (key, orient, top, core_top))
        for key in south:
            left, bottom, right, top, orient = memories[key]
            check(orient == "MX" and bottom - core_bottom < row_height,
                  "%s: %s, bottom %.2f against the core bottom %.2f (MX on the south edge)" % (key, orient, bottom, core_bottom))
        for row, gap_after in ((north, "prev_1"), (south, "prev_2")):
            lefts = [memories[key][0] for key in row]
            check(lefts == sorted(lefts), "west to east: %s" % ", ".join(row))
            gaps = {row[index]: memories[row[index + 1]][0] - memories[row[index]][2] for index in range(len(row) - 1)}
            widest = max(gaps, key=gaps.get)
            check(widest == gap_after, "widest gap of the row (%.1f um) follows %s" % (gaps[widest], gap_after))

    # keep-outs
    if halo_x is not None and memories:
        intruders = []
        for name, (master, location) in placed["components"].items():
            if location is None or masters.get(master, {}).get("class") == "BLOCK" or master not in masters:
                continue
            width, height = masters[master]["size"]
            for key, (left, bottom, right, top, orient) in memories.items():
                if (location[0] < right + halo_x and location[0] + width > left - halo_x and
                        location[1] < top + halo_y and location[1] + height > bottom - halo_y):
                    intruders.append("%s in %s" % (name, key))
        check(not intruders, "no standard cell inside a keep-out of %.1f x %.1f um%s"
              % (halo_x, halo_y, (": " + ", ".join(intruders[:5])) if intruders else ""))

    # pins
    channel = (memories["prev_1"][2], memories["next_0"][0]) if len(memories) == 8 else (0, 0)
    gap = (memories["prev_2"][2], memories["next_2"][0]) if len(memories) == 8 else (0, 0)
    band = (max(memories[key][3] for key in south), min(memories[key][1] for key in north)) if len(memories) == 8 else (0, 0)
    misplaced = []
    for name, pin in placed["pins"].items():
        if pin["special"]:
            continue
        if pin["location"] is None:
            misplaced.append(name + " unplaced")
            continue
        x, y = pin["location"]
        if name.startswith("ref_"):
            right_place = abs(y - die_top) < 1.0 and channel[0] <= x <= channel[1]
        elif name.startswith("vec_"):
            right_place = abs(x - die_left) < 1.0 and band[0] <= y <= band[1]
        elif name.startswith("out_"):
            right_place = abs(x - die_right) < 1.0 and band[0] <= y <= band[1]
        else:
            right_place = abs(y - die_bottom) < 1.0 and gap[0] <= x <= gap[1]
        if not right_place:
            misplaced.append("%s at (%.1f, %.1f)" % (name, x, y))
        if not set(pin["layers"]) <= set(SIGNAL_LAYERS):
            misplaced.append("%s on %s" % (name, " ".join(pin["layers"])))
    check(not misplaced, "every signal pin on its edge and on Metal1 to Metal5%s"
          % ((": " + ", ".join(misplaced[:6])) if misplaced else ""))

    # layers
    check(settings.get("MAX_ROUTING_LAYER") == "Metal5", "MAX_ROUTING_LAYER is Metal5 (%s)" % settings.get("MAX_ROUTING_LAYER"))
    check(settings.get("MIN_ROUTING_LAYER") in SIGNAL_LAYERS, "MIN_ROUTING_LAYER is in Metal1 to Metal5 (%s)" % settings.get("MIN_ROUTING_LAYER"))
    supply_pins = {layer for pin in placed["pins"].values() if pin["special"] for layer in pin["layers"]}
    check(supply_pins == {"TopMetal1"}, "supply pins on TopMetal1 only (%s)" % " ".join(sorted(supply_pins)))
    check("TopMetal2" not in placed["special_layers"], "nothing of the grid on TopMetal2")

    try:
        prefix = read_plan(args.spares)["prefix"]
    except (OSError, ValueError) as error:
        check(False, "spare cell plan read: %s" % error)
    else:
        check_chains(placed, masters, prefix)

    if failures:
        print("check_floorplan: %d failed" % len(failures))
        return 1
    print("check_floorplan: all passed")
    return 0


def masters_row_height(masters):
    return masters["sg13g2_inv_1"]["size"][1]


def check_chains(design, masters, prefix):
    """Traces the eight scan chains from scan_in to scan_out through buffers."""
    net_of = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            net_of[connection] = net

    def master_of(inst):
        return design["components"][inst][0]

    def direction(inst, pin):
        if inst == "PIN":
            return "INPUT" if pin.startswith(("scan_in", "clk", "cfg_clk")) else "OUTPUT"
        return masters.get(master_of(inst), {}).get("pins", {}).get(pin, "")

    def driver(net):
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN" and not pin.startswith("scan_out"):
                return inst, pin
            if inst != "PIN" and direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def clock_root(net):
        for step in range(64):
            source = driver(net)
            if source is None:
                return None
            inst, pin = source
            if inst == "PIN":
                return pin
            master = master_of(inst)
            if pin == "GCLK":
                net = net_of.get((inst, "CLK"))
            elif re.search(r"_(buf|inv|dlygate\w*)_", master) or "dlygate" in master:
                net = net_of.get((inst, "A"))
            else:
                return None
        return None

    def followers(net, seen, inverted=False):
        """Scan flops and scan outputs that this net reaches through buffers and inverters."""
        found = []
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN" and pin.startswith("scan_out"):
                found.append(("PIN", pin, inverted))
            elif inst != "PIN" and pin == "SCD":
                found.append((inst, pin, inverted))
            elif inst != "PIN" and pin == "A" and inst not in seen and re.search(r"_(buf|inv)_|dlygate", master_of(inst)):
                seen.add(inst)
                is_inverter = "_inv_" in master_of(inst)
                output = net_of.get((inst, "Y" if is_inverter else "X"))
                if output:
                    found += followers(output, seen, inverted != is_inverter)
        return found

    all_scan = {name for name, (master, location) in design["components"].items()
                if "SCD" in masters.get(master, {}).get("pins", {})}
    spares = {name for name in all_scan if name.startswith(prefix)}
    lengths = {}
    chained = set()
    for chain in range(8):
        port = "scan_in[%d]" % chain
        net = net_of.get(("PIN", port))
        order = []
        end = None
        problem = None
        inversions = 0
        while net is not None:
            steps = followers(net, set())
            if len(steps) != 1:
                problem = "%d successors after %s" % (len(steps), order[-1] if order else port)
                break
            inst, pin, inverted = steps[0]
            inversions += inverted
            if inst == "PIN":
                end = pin
                break
            if inst in chained or inst in order:
                problem = "%s is in a chain twice" % inst
                break
            order.append(inst)
            net = net_of.get((inst, "Q"))
        if net is None and problem is None:
            problem = "open after %s" % (order[-1] if order else port)
        chained.update(order)
        roots = {clock_root(net_of.get((inst, "CLK"))) for inst in order}
        lengths[chain] = (len(order), roots)
        want = "clk" if chain < 7 else "cfg_clk"
        check(problem is None and end == "scan_out[%d]" % chain and roots == {want} and order
              and not re.search(r"[./]stage1(\W|$)", order[-1]),
              "scan chain %d: %d flops on %s, %s to %s, %d links inverted, not ending on a synchronizer's first stage%s"
              % (chain, len(order), ",".join(sorted(str(root) for root in roots)), port, end, inversions,
                 (", " + problem) if problem else ""))
    core = [lengths[chain][0] for chain in range(7)]
    check(max(core) - min(core) <= 1, "chains 0 to 6 within one flop of each other (%d to %d)" % (min(core), max(core)))
    working = all_scan - spares
    missing = working - chained
    check(not missing, "every scan flop but the spares is in a chain (%d of %d)%s" % (len(working & chained), len(working),
                                                                                    (": " + ", ".join(sorted(missing)[:3])) if missing else ""))

    # spare flip-flops stay out of the chains with their scan pins tied
    def tied(net):
        return any(inst != "PIN" and re.search(r"_tie(lo|hi)$", master_of(inst)) and direction(inst, pin) == "OUTPUT"
                   for inst, pin in design["nets"].get(net, []))

    loose = sorted(name for name in spares
                   if name in chained or not all(tied(net_of.get((name, pin))) for pin in ("SCD", "SCE")))
    print("INFO %d spare scan flops (%s*), counted apart from the chains" % (len(spares), prefix))
    check(not loose, "every spare scan flop in no chain, with SCD and SCE on tie cells%s"
          % ((": " + ", ".join(loose[:3])) if loose else ""))


if __name__ == "__main__":
    sys.exit(main())
