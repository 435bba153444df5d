#!/usr/bin/env python3
"""Reads a spare cell plan (flow/spares.cfg) and lists its clusters and cells, one cell a line."""
import argparse
import sys


def read_plan(path):
    plan = {"cluster": {}, "extra": [], "serves": [], "reason": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            key, values = words[0], words[1:]
            try:
                if key == "prefix" and len(values) == 1:
                    plan["prefix"] = values[0]
                elif key == "columns" and len(values) == 3:
                    plan["columns"] = (float(values[0]), float(values[1]), int(values[2]))
                elif key == "rows" and len(values) == 3:
                    plan["rows"] = tuple(int(value) for value in values)
                elif key == "row" and len(values) >= 2:
                    plan["cluster"][int(values[0])] = values[1:]
                elif key == "extra" and "row" in values:
                    at = values.index("row")
                    if at == 0 or len(values) < at + 3:
                        raise ValueError
                    plan["extra"].append((values[:at], int(values[at + 1]), values[at + 2:]))
                elif key == "serves" and values:
                    plan["serves"].extend(values)
                elif key == "reach" and len(values) == 1:
                    plan["reach"] = float(values[0])
                elif key == "units" and values:
                    plan["units"] = values
                elif key == "reason" and values:
                    plan["reason"].append(" ".join(values))
                else:
                    raise ValueError
            except ValueError:
                raise ValueError("%s line %d is not understood: %s" % (path, number, line.strip()))
    missing = [key for key in ("prefix", "columns", "rows", "reach", "units") if key not in plan]
    if missing:
        raise ValueError("%s sets no %s" % (path, ", ".join(missing)))
    if sorted(plan["cluster"]) != list(range(len(plan["cluster"]))) or not plan["cluster"]:
        raise ValueError("%s: the cluster rows are not numbered 0 up" % path)
    plan["cluster"] = [plan["cluster"][index] for index in range(len(plan["cluster"]))]
    plan["reason"] = " ".join(plan["reason"])

    names = {name[len(plan["prefix"]):] for name, _, _ in grid(plan)}
    for clusters, row, _ in plan["extra"]:
        unknown = [name for name in clusters if name not in names]
        if unknown:
            raise ValueError("%s: extra cells for %s, which is not a cluster of the grid" % (path, ", ".join(unknown)))
        if not 0 <= row < len(plan["cluster"]):
            raise ValueError("%s: extra cells for row %d, which the clusters do not have" % (path, row))
    if plan["extra"] and not plan["serves"]:
        raise ValueError("%s: extra cells, but no serves line names the units that they are for" % path)
    if plan["serves"] and not plan["extra"]:
        raise ValueError("%s: a serves line, but no extra cells" % path)
    return plan


def grid(plan):
    """Name, x of the centre from the core's left edge and first core row of every cluster."""
    column_first, column_pitch, column_count = plan["columns"]
    row_first, row_pitch, row_count = plan["rows"]
    return [("%sc%d_r%d" % (plan["prefix"], column, row), column_first + column * column_pitch, row_first + row * row_pitch)
            for column in range(column_count) for row in range(row_count)]


def planned_clusters(plan):
    """Every cluster with its cells (name, master, row offset). The cells of every
    cluster are numbered first, row by row, so that a number names the same master
    in every cluster; extra cells follow them and stand at the east end of their row."""
    clusters = []
    prefix_length = len(plan["prefix"])
    for name, x, first_row in grid(plan):
        short = name[prefix_length:]
        cells = []
        for offset, masters in enumerate(plan["cluster"]):
            for master in masters:
                cells.append(("%s_%d" % (name, len(cells) + 1), master, offset))
        extra = []
        for offset in range(len(plan["cluster"])):
            for clusters_named, row, masters in plan["extra"]:
                if row == offset and short in clusters_named:
                    extra.extend((master, offset) for master in masters)
        for master, offset in extra:
            cells.append(("%s_%d" % (name, len(cells) + 1), master, offset))
        clusters.append({"name": name, "x": x, "row": first_row, "cells": cells, "extra": len(extra)})
    return clusters


def row_order(cluster):
    """Cells of each row of a cluster, west to east."""
    rows = {}
    for cell in cluster["cells"]:
        rows.setdefault(cell[2], []).append(cell)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("plan")
    args = parser.parse_args()
    try:
        plan = read_plan(args.plan)
    except (OSError, ValueError) as error:
        print("spare_plan: %s" % error, file=sys.stderr)
        return 1
    print("prefix %s" % plan["prefix"])
    for cluster in planned_clusters(plan):
        for offset, cells in sorted(row_order(cluster).items()):
            for cell, master, _ in cells:
                print("cell %s %.3f %d %d %s %s" % (cluster["name"], cluster["x"], cluster["row"], offset, cell, master))
    return 0


if __name__ == "__main__":
    sys.exit(main())
