#!/usr/bin/env python3
"""Holds the spare cell clusters of a placed or routed DEF to the plan in flow/spares.cfg."""
import argparse
import math
import os
import sys
from collections import Counter

from check_floorplan import PDK_ROOT, PLATFORM, SRAMS, check, failures, memory_key, read_def, read_lef, read_settings
from eco_patch import read_patch
from spare_plan import planned_clusters, read_plan, row_order

HOME = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TIE_HIGH_PINS = ("RESET_B",)
TIE_FANOUT = 8
CLOCK_FANOUT = 8
MINIMUM_SHARE = 0.01
BUFFERS = ("sg13g2_buf_", "sg13g2_inv_")


def is_tie(master):
    return master.startswith("sg13g2_tie")


def spare_count(cells):
    return Counter(master for _, master, _ in cells if not is_tie(master))


def listing(counts):
    return ", ".join("%d %s" % (counts[master], master) for master in sorted(counts, key=lambda name: (is_tie(name), name)))


def report_patch(patched, used, planned, clusters, components, masters, design, net_of):
    """Other pins of the patch, the used spares by type and cluster, the spares left and the reach of each used spare."""
    unknown = sorted("%s/%s" % (cell, pin) for cell, pin in patched
                     if cell not in components or pin not in masters.get(components[cell][0], {}).get("pins", {}))
    check(not unknown, "every pin that the patch names is in the DEF%s" % ((": " + ", ".join(unknown[:5])) if unknown else ""))
    others = [(cell, pin) for cell, pin in patched if cell not in planned]
    moved = sorted("%s/%s on %s, not on %s" % (cell, pin, net_of.get((cell, pin)), patched[(cell, pin)])
                   for cell, pin in others if net_of.get((cell, pin)) != patched[(cell, pin)])
    check(not moved, "%d pins of the design that the patch moves are on its nets%s"
          % (len(others), (": " + "; ".join(moved[:5])) if moved else ""))
    check(bool(used), "the patch uses %d spare cells" % len(used))

    # used and left, by type and cluster
    spare_masters = Counter(master for master, _, _ in planned.values() if not is_tie(master))
    by_master = Counter(planned[cell][0] for cell in used)
    by_cluster = {}
    for cell in used:
        by_cluster.setdefault(planned[cell][1], Counter())[planned[cell][0]] += 1
    print("INFO %-20s %8s %8s %8s" % ("spares by type", "planned", "used", "left"))
    for master in sorted(spare_masters):
        print("INFO %-20s %8d %8d %8d" % (master, spare_masters[master], by_master[master], spare_masters[master] - by_master[master]))
    print("INFO %-20s %8d %8d %8d" % ("total", sum(spare_masters.values()), len(used), sum(spare_masters.values()) - len(used)))
    per_cluster = {cluster["name"]: spare_count(cluster["cells"]) for cluster in clusters}
    print("INFO used spares by cluster, %d of %d clusters touched, the others keep all their spares"
          % (len(by_cluster), len(clusters)))
    for cluster in sorted(by_cluster):
        counts = by_cluster[cluster]
        left = per_cluster[cluster] - counts
        print("INFO   %-14s used %2d: %s" % (cluster, sum(counts.values()),
                                            ", ".join("%d %s" % (counts[master], master) for master in sorted(counts))))
        print("INFO   %-14s left %2d: %s" % ("", sum(left.values()),
                                            ", ".join("%d %s" % (left[master], master) for master in sorted(left))))

    # reach of each used spare: cell centre to the farthest pin of its patch nets
    def centre(cell, pin):
        if cell == "PIN":
            return design["pins"].get(pin, {}).get("location")
        if cell not in components or components[cell][1] is None:
            return None
        width, height = masters[components[cell][0]]["size"]
        x, y = components[cell][1][:2]
        return (x + width / 2, y + height / 2)

    reaches = []
    unplaced = []
    for cell in used:
        here = centre(cell, None)
        farthest = {"any": None, "design": None}
        for net in sorted({net for (inst, _), net in patched.items() if inst == cell}):
            for inst, pin in design["nets"].get(net, []):
                if inst == cell:
                    continue
                there = centre(inst, pin)
                if here is None or there is None:
                    unplaced.append("%s/%s" % (inst, pin))
                    continue
                found = (math.hypot(there[0] - here[0], there[1] - here[1]), "%s/%s" % (inst, pin), net)
                for kind in ("any", "design") if inst not in planned else ("any",):
                    if farthest[kind] is None or found > farthest[kind]:
                        farthest[kind] = found
        if farthest["any"]:
            reaches.append((cell, farthest["any"], farthest["design"]))
    check(not unplaced, "every pin on the patch's nets of the used spares has a place%s" % ((": " + ", ".join(unplaced[:5])) if unplaced else ""))

    # spare to spare hops count in the first figure, only cells and ports of the design in the second
    print("INFO used spare, farthest pin on its nets of the patch, farthest pin there not on a spare (cell centres, straight line)")
    for cell, anything, logic in sorted(reaches, key=lambda reach: reach[1], reverse=True):
        print("INFO   %-16s %-18s %7.1f um to %s on %s; %s" % (
            cell, planned[cell][0], anything[0], anything[1], anything[2],
            "%.1f um to %s on %s" % logic if logic else "no pin off the spares"))
    if reaches:
        cell, anything, _ = max(reaches, key=lambda reach: reach[1])
        print("INFO farthest used spare from a pin that it is joined to: %s, %.1f um to %s on %s" % ((cell,) + anything))
        logic = [(reach[2], reach[0]) for reach in reaches if reach[2]]
        if logic:
            (distance, pin, net), cell = max(logic)
            print("INFO farthest used spare from the logic that it joins: %s, %.1f um to %s on %s" % (cell, distance, pin, net))


def clock_leaves(design, components, masters, net_of):
    """Every net that clocks a register, tie nets of spare flip-flops left out, with its group
    (the clock gate or clock port at the head of its tree), its sink count, its register
    centres, its unplaced registers and whether a buffer or inverter drives it."""
    drivers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst != "PIN" and masters.get(components[inst][0], {}).get("pins", {}).get(pin) == "OUTPUT":
                drivers[net] = (inst, pin)

    def group(net):
        seen = set()
        while net not in seen:
            seen.add(net)
            if net not in drivers:
                ports = [pin for inst, pin in design["nets"][net] if inst == "PIN"]
                return ports[0] if ports else net
            inst, pin = drivers[net]
            master = components[inst][0]
            if not master.startswith(BUFFERS):
                return inst
            net = net_of.get((inst, "A"))
            if net is None:
                return inst
        return net

    leaves = []
    for net, connections in design["nets"].items():
        registers = []
        unplaced = []
        for inst, pin in connections:
            if inst == "PIN" or pin != "CLK" or "Q" not in masters.get(components[inst][0], {}).get("pins", {}):
                continue
            if components[inst][1] is None:
                unplaced.append(inst)
                continue
            width, height = masters[components[inst][0]]["size"]
            registers.append((components[inst][1][0] + width / 2, components[inst][1][1] + height / 2))
        if not registers and not unplaced:
            continue
        driver = drivers.get(net)
        if driver is not None and is_tie(components[driver[0]][0]):
            continue
        buffered = driver is not None and components[driver[0]][0].startswith(BUFFERS)
        # a clock port drives its own net, so it is no sink
        sinks = len(connections) - (1 if driver else sum(1 for inst, _ in connections if inst == "PIN"))
        leaves.append({"net": net, "group": group(net), "sinks": sinks, "registers": registers, "unplaced": unplaced,
                       "buffered": buffered})
    return leaves


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--plan", default=os.path.join(HOME, "flow", "spares.cfg"))
    parser.add_argument("--settings", nargs="+", default=[os.path.join(HOME, "flow", "config.mk")])
    parser.add_argument("--patch", help="metal-only patch whose spare cells are taken as used")
    parser.add_argument("--clock-leaves", help="write the clock leaves within reach of each cluster to this table; "
                        "needs a DEF with its clock tree")
    args = parser.parse_args()

    # inputs
    lefs = [os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", name + ".lef") for name in SRAMS]
    try:
        source = args.plan
        plan = read_plan(args.plan)
        source = " ".join(lefs)
        masters = read_lef(lefs)
        source = " ".join(args.settings)
        settings = read_settings(args.settings)
        source = args.def_file
        design = read_def(args.def_file)
        patched = {}
        if args.patch:
            source = args.patch
            patched = read_patch(args.patch)[1]
    except Exception as error:
        check(False, "%s read: %s %s" % (source, type(error).__name__, error))
        print("check_spares: 1 failed")
        return 1
    print("INFO %s against %s" % (args.def_file, args.plan))
    if args.patch:
        print("INFO spare cells that %s connects are taken as used" % args.patch)
    listed = {master for cells in plan["cluster"] for master in cells} | {master for _, _, extra in plan["extra"] for master in extra}
    unknown = sorted(listed - set(masters))
    check(not unknown, "every planned master is in the cell library%s" % ((": " + ", ".join(unknown)) if unknown else ""))
    if unknown:
        print("check_spares: %d failed" % len(failures))
        return 1

    components = design["components"]
    rows = design["rows"]
    check(bool(rows) and bool(components), "the DEF has rows and components (%d rows, %d components)" % (len(rows), len(components)))
    if not rows:
        print("check_spares: %d failed" % len(failures))
        return 1
    site = rows[0][3]
    row_height = masters["sg13g2_inv_1"]["size"][1]
    core_left = min(row[0] for row in rows)
    core_bottom = min(row[1] for row in rows)
    core_top = max(row[1] for row in rows) + row_height
    row_orient = {round(row[1], 3): row[4] for row in rows}

    def size(master):
        return masters[master]["size"]

    # presence, masters and stray names
    clusters = planned_clusters(plan)
    planned = {cell: (master, cluster["name"], offset) for cluster in clusters for cell, master, offset in cluster["cells"]}
    missing = sorted(cell for cell in planned if cell not in components)
    wrong = sorted("%s is %s" % (cell, components[cell][0]) for cell, (master, _, _) in planned.items()
                   if cell in components and components[cell][0] != master)
    check(not missing and not wrong, "%d planned cells in %d clusters present with their planned masters%s" % (
        len(planned), len(clusters), (": " + ", ".join((["missing " + cell for cell in missing] + wrong)[:6])) if missing or wrong else ""))
    strays = sorted(name for name in components if name.startswith(plan["prefix"]) and name not in planned)
    check(not strays, "no other cell named %s*%s" % (plan["prefix"], (": " + ", ".join(strays[:6])) if strays else ""))

    # mix and its reason
    common = Counter(master for cells in plan["cluster"] for master in cells)
    print("INFO mix of every cluster: %s" % listing(common))
    for named, row, extra in plan["extra"]:
        print("INFO extra in %s, row %d: %s" % (", ".join(named), row, listing(Counter(extra))))
    print("INFO reason: %s" % (plan["reason"] or "none given in the plan"))

    # count by master
    planned_count = Counter(master for master, _, _ in planned.values())
    found_count = Counter(components[cell][0] for cell in planned if cell in components)
    extra_count = Counter(master for cluster in clusters for _, master, _ in cluster["cells"][len(cluster["cells"]) - cluster["extra"]:])
    print("INFO %-20s %8s %8s %8s %8s" % ("master", "cluster", "extra", "planned", "found"))
    for master in sorted(planned_count, key=lambda name: (is_tie(name), name)):
        print("INFO %-20s %8d %8d %8d %8d" % (master, common[master], extra_count[master], planned_count[master], found_count[master]))
    spares = sum(count for master, count in planned_count.items() if not is_tie(master))
    ties = sum(planned_count.values()) - spares
    print("INFO %-20s %8d %8d %8d %8d" % ("total", sum(common.values()), sum(extra_count.values()),
                                          sum(planned_count.values()), sum(found_count.values())))
    check(found_count == planned_count, "count by master as planned: %d spare cells and %d tie cells" % (spares, ties))

    # count by master in each cluster, from the names that the DEF gives its cells
    found_by_cluster = {}
    for name, (master, _) in components.items():
        cluster = name.rsplit("_", 1)[0]
        found_by_cluster.setdefault(cluster, Counter())[master] += 1
    groups = {}
    wrong_clusters = []
    for cluster in clusters:
        want = Counter(master for _, master, _ in cluster["cells"])
        found = found_by_cluster.get(cluster["name"], Counter())
        groups.setdefault(tuple(sorted(want.items())), []).append(cluster["name"][len(plan["prefix"]):])
        if found != want:
            wrong_clusters.append("%s has %s more and %s less" % (cluster["name"], listing(found - want) or "nothing",
                                                                   listing(want - found) or "nothing"))
    for counts, names in sorted(groups.items(), key=lambda group: -len(group[1])):
        counts = Counter(dict(counts))
        print("INFO %2d clusters of %d spares and %d ties: %s" % (
            len(names), sum(count for master, count in counts.items() if not is_tie(master)),
            sum(count for master, count in counts.items() if is_tie(master)),
            ", ".join(names) if len(names) < 10 else "every cluster" if len(groups) == 1 else "every other cluster"))
    check(not wrong_clusters, "count by master in each of the %d clusters as planned%s"
          % (len(clusters), (": " + "; ".join(wrong_clusters[:5])) if wrong_clusters else ""))

    # places: each row abutted from the cluster's left edge, the cluster centred on its grid point
    misplaced = []
    for cluster in clusters:
        widest = max(sum(size(master)[0] for _, master, _ in cells) for cells in row_order(cluster).values())
        centre = core_left + cluster["x"]
        left = core_left + math.floor((centre - widest / 2 - core_left) / site + 1e-6) * site
        offset_x = {}
        for cell, master, offset in cluster["cells"]:
            x = offset_x.get(offset, left)
            offset_x[offset] = x + size(master)[0]
            y = core_bottom + (cluster["row"] + offset) * row_height
            if cell not in components or components[cell][1] is None:
                misplaced.append("%s unplaced" % cell)
                continue
            cell_x, cell_y, orient, status = components[cell][1]
            if abs(cell_x - x) > 0.0005 or abs(cell_y - y) > 0.0005:
                misplaced.append("%s at (%.2f, %.2f), planned (%.2f, %.2f)" % (cell, cell_x, cell_y, x, y))
            if orient != row_orient.get(round(cell_y, 3)):
                misplaced.append("%s is %s in a row of %s" % (cell, orient, row_orient.get(round(cell_y, 3))))
            if status != "FIXED":
                misplaced.append("%s is %s" % (cell, status))
    check(not misplaced, "every cluster centred on its grid point within a site, in its %d rows, abutted in the planned order, FIXED%s"
          % (len(plan["cluster"]), (": " + "; ".join(misplaced[:5]) + (" and %d more" % (len(misplaced) - 5) if len(misplaced) > 5 else ""))
             if misplaced else ""))

    # keep-outs and pin channels
    halo = settings.get("MACRO_PLACE_HALO", "").split()
    check(len(halo) == 2, "MACRO_PLACE_HALO is set in the flow settings (%s)" % " ".join(halo))
    memories = {}
    gap = None
    for name, (master, location) in components.items():
        key = memory_key(name)
        if key and location:
            width, height = size(master)
            memories[key] = (location[0], location[1], location[0] + width, location[1] + height)
    check(len(memories) == 8, "eight memories found for the keep-outs and channels (%d)" % len(memories))
    if len(halo) == 2 and len(memories) == 8:
        halo_x, halo_y = (float(value) for value in halo)
        areas = {key: (left - halo_x, bottom - halo_y, right + halo_x, top + halo_y)
                 for key, (left, bottom, right, top) in memories.items()}
        north_edge = min(memories["prev_1"][1], memories["next_0"][1]) - halo_y
        south_edge = max(memories["prev_2"][3], memories["next_2"][3]) + halo_y
        areas["north channel"] = (memories["prev_1"][2], north_edge, memories["next_0"][0], core_top)
        areas["south pin gap"] = (memories["prev_2"][2], core_bottom, memories["next_2"][0], south_edge)
        gap = areas["south pin gap"]
        intruders = []
        for cell in planned:
            if cell not in components or components[cell][1] is None:
                continue
            master, (x, y, _, _) = components[cell]
            width, height = size(master)
            for key, (left, bottom, right, top) in areas.items():
                if x < right and x + width > left and y < top and y + height > bottom:
                    intruders.append("%s in %s" % (cell, key))
        check(not intruders, "no spare or tie cell in a keep-out of %.0f x %.0f um, the north channel or the south pin gap%s"
              % (halo_x, halo_y, (": " + ", ".join(intruders[:6])) if intruders else ""))

    # connections: inputs on the cluster's tie nets, outputs open
    net_of = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            net_of[connection] = net
    wiring = []
    for cell, (master, cluster, _) in planned.items():
        if cell not in components or components[cell][0] != master or is_tie(master):
            continue
        for pin, direction in masters[master]["pins"].items():
            net = net_of.get((cell, pin))
            if (cell, pin) in patched:
                if net != patched[(cell, pin)]:
                    wiring.append("%s/%s on %s, not on %s of the patch" % (cell, pin, net, patched[(cell, pin)]))
                continue
            if direction == "OUTPUT" and net is not None:
                wiring.append("%s/%s drives %s" % (cell, pin, net))
            if direction != "INPUT":
                continue
            if net is None:
                wiring.append("%s/%s is open" % (cell, pin))
                continue
            want = "sg13g2_tiehi" if pin in TIE_HIGH_PINS else "sg13g2_tielo"
            drivers = [inst for inst, _ in design["nets"][net]
                       if inst in planned and planned[inst][0] == want and planned[inst][1] == cluster]
            if len(drivers) != 1 or net != drivers[0] + "_tie":
                wiring.append("%s/%s on %s, not on a %s net of %s" % (cell, pin, net, want, cluster))
    fanouts = []
    used = sorted({cell for cell, _ in patched if cell in planned and not is_tie(planned[cell][0])})
    used_clusters = {planned[cell][1] for cell in used}
    emptied = []
    for cell, (master, cluster, _) in planned.items():
        if not is_tie(master) or cell not in components:
            continue
        output = [pin for pin, direction in masters[master]["pins"].items() if direction == "OUTPUT"]
        net = net_of.get((cell, output[0])) if output else None
        if net != cell + "_tie":
            wiring.append("%s drives %s, not %s_tie" % (cell, net, cell))
            continue
        loads = [(inst, pin) for inst, pin in design["nets"][net] if inst != cell]
        strangers = [inst for inst, pin in loads
                     if (inst, pin) not in patched and (inst not in planned or planned[inst][1] != cluster)]
        if strangers:
            wiring.append("%s reaches %s outside %s" % (net, ", ".join(strangers[:3]), cluster))

        # the patch may take every load off a tie net of a cluster that it uses
        if not loads and cluster in used_clusters:
            emptied.append(net)
            continue
        fanouts.append((len(loads), net))
    wiring_rule = "every input of a spare on a tie net of its cluster (RESET_B high, the rest low), every output open"
    if args.patch:
        wiring_rule = "every pin of a spare that the patch names on the patch's net, every other input on a tie net " \
                      "of its cluster (RESET_B high, the rest low), every other output open"
    check(not wiring, "%s%s" % (wiring_rule, (": " + "; ".join(wiring[:5]) + (" and %d more" % (len(wiring) - 5) if len(wiring) > 5 else ""))
                                if wiring else ""))
    if fanouts:
        lowest, highest = min(fanouts), max(fanouts)
        check(lowest[0] >= 1 and highest[0] <= TIE_FANOUT,
              "%d tie nets drive 1 to %d pins each (%d to %d, the largest %s)" % (len(fanouts), TIE_FANOUT, lowest[0], highest[0], highest[1]))
    else:
        check(False, "tie nets found")
    if args.patch:
        print("INFO %d tie nets left without loads by the patch%s" % (len(emptied), (": " + " ".join(sorted(emptied))) if emptied else ""))
        report_patch(patched, used, planned, clusters, components, masters, design, net_of)

    # reach from every register of the control units
    centres = [(cluster["name"], core_left + cluster["x"],
                core_bottom + (cluster["row"] + len(plan["cluster"]) / 2.0) * row_height) for cluster in clusters]
    worst = None
    unit_registers = {}
    for unit in plan["units"] + [unit for unit in plan["serves"] if unit not in plan["units"]]:
        registers = []
        for name, (master, location) in components.items():
            pins = masters.get(master, {}).get("pins", {})
            if not name.startswith(unit + ".") or "CLK" not in pins or "Q" not in pins or location is None:
                continue
            width, height = size(master)
            distance, cluster = min((math.hypot(location[0] + width / 2 - cx, location[1] + height / 2 - cy), cluster)
                                    for cluster, cx, cy in centres)
            registers.append((distance, name, location[0] + width / 2, location[1] + height / 2, cluster))
        unit_registers[unit] = registers
        if unit not in plan["units"]:
            continue
        unit_worst = max(registers) if registers else None
        check(bool(registers), "%s: %d registers found%s" % (unit, len(registers),
              ", the farthest %.1f um from a cluster centre" % unit_worst[0] if unit_worst else ""))
        if unit_worst and (worst is None or unit_worst[0] > worst[0]):
            worst = unit_worst
    if worst:
        distance, name, x, y, cluster = worst
        check(distance <= plan["reach"], "every register of the listed units within %.0f um of a cluster centre, worst %.1f um: %s at (%.1f, %.1f) from %s"
              % (plan["reach"], distance, name, x, y, cluster))

    # registers in the open part of the south pin gap, below the first grid row's centres
    if gap is None:
        check(False, "the south pin gap found for the registers in it")
    else:
        in_gap = sorted(register for unit in plan["units"] for register in unit_registers[unit]
                        if gap[0] <= register[2] <= gap[2] and register[3] <= gap[3])
        if in_gap:
            distance, name, x, y, cluster = in_gap[-1]
            print("INFO %d registers of the listed units in the south pin gap (x %.2f to %.2f, y up to %.2f), "
                  "the farthest %.1f um from a cluster centre: %s at (%.1f, %.1f) from %s"
                  % (len(in_gap), gap[0], gap[2], gap[3], distance, name, x, y, cluster))
        else:
            print("INFO no register of the listed units in the south pin gap (x %.2f to %.2f, y up to %.2f)" % (gap[0], gap[2], gap[3]))

    # the clusters with extra cells must be the nearest of most registers of the units that they serve
    extra_clusters = sorted(cluster["name"] for cluster in clusters if cluster["extra"])
    for unit in plan["serves"]:
        registers = unit_registers[unit]
        nearest = Counter(register[4] for register in registers)
        served = sum(nearest[name] for name in extra_clusters)
        print("INFO %s: registers by nearest cluster: %s" % (unit, ", ".join(
            "%s %d" % (name[len(plan["prefix"]):], count) for name, count in nearest.most_common())))
        check(bool(registers) and 2 * served > len(registers),
              "%s: the clusters with extra cells (%s) are the nearest of more than half of its registers (%d of %d)"
              % (unit, ", ".join(name[len(plan["prefix"]):] for name in extra_clusters), served, len(registers)))

    # clock leaves with a free sink within reach of each cluster
    if args.clock_leaves:
        leaves = clock_leaves(design, components, masters, net_of)
        buffered = [leaf for leaf in leaves if leaf["buffered"]]
        check(bool(buffered), "the DEF has a clock tree: %d of %d leaf nets driven by a buffer or inverter"
              % (len(buffered), len(leaves)))
        unplaced = sorted(inst for leaf in leaves for inst in leaf["unplaced"])
        check(not unplaced, "every register on a clock leaf is placed%s" % ((": " + ", ".join(unplaced[:5])) if unplaced else ""))
        free = [leaf for leaf in leaves if leaf["sinks"] < CLOCK_FANOUT]
        print("INFO %d clock leaf nets in %d groups, %d with fewer than %d sinks"
              % (len(leaves), len({leaf["group"] for leaf in leaves}), len(free), CLOCK_FANOUT))
        table = []
        print("INFO %-14s %7s %7s %7s %7s  (clock leaves with a register within %.0f um)"
              % ("cluster", "groups", "leaves", "free", "full", plan["reach"]))
        for name, cx, cy in centres:
            groups = {}
            for leaf in leaves:
                if leaf["registers"] and min(math.hypot(x - cx, y - cy) for x, y in leaf["registers"]) <= plan["reach"]:
                    counts = groups.setdefault(leaf["group"], [0, 0])
                    counts[0] += 1
                    counts[1] += leaf["sinks"] < CLOCK_FANOUT
            for group_name, (count, open_count) in sorted(groups.items()):
                table.append((name, group_name, count, open_count))
            full = sorted(group_name for group_name, (_, open_count) in groups.items() if open_count == 0)
            print("INFO %-14s %7d %7d %7d %7d" % (name[len(plan["prefix"]):], len(groups),
                  sum(count for count, _ in groups.values()), sum(open_count for _, open_count in groups.values()), len(full)))
            if name not in extra_clusters:
                continue
            for unit in plan["serves"]:
                mine = sorted((group_name, counts) for group_name, counts in groups.items() if group_name.startswith(unit + "."))
                for group_name, (count, open_count) in mine:
                    print("INFO %-14s   %s: %d leaves, %d with a free sink" % ("", group_name, count, open_count))
                check(any(open_count for _, (_, open_count) in mine),
                      "%s reaches a clock leaf of %s with fewer than %d sinks (%d of %d leaves in %d groups)"
                      % (name[len(plan["prefix"]):], unit, CLOCK_FANOUT, sum(counts[1] for _, counts in mine),
                         sum(counts[0] for _, counts in mine), len(mine)))
        with open(args.clock_leaves, "w") as handle:
            handle.write("cluster\tgroup\tleaves\tfree\n")
            for row in table:
                handle.write("%s\t%s\t%d\t%d\n" % row)
        print("INFO clock leaves by cluster and group written to %s (%d rows; free: fewer than %d sinks)"
              % (args.clock_leaves, len(table), CLOCK_FANOUT))

    # area against the standard cells, fill cells left out
    fill = set(settings.get("FILL_CELLS", "").split())
    check(bool(fill), "FILL_CELLS is set in the flow settings")
    spare_area = cell_area = 0.0
    for name, (master, location) in components.items():
        if master not in masters or masters[master]["class"] == "BLOCK" or master in fill:
            continue
        width, height = size(master)
        if name.startswith(plan["prefix"]):
            spare_area += width * height
        else:
            cell_area += width * height
    share = spare_area / cell_area if cell_area else 0.0
    check(share >= MINIMUM_SHARE, "spare and tie cells %.0f um2, %.2f%% of the other %.0f um2 of standard cells "
          "(fill cells left out, antenna and tie cells counted), at least %.0f%%"
          % (spare_area, 100 * share, cell_area, 100 * MINIMUM_SHARE))

    if failures:
        print("check_spares: %d failed" % len(failures))
        return 1
    print("check_spares: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
