#!/usr/bin/env python3
"""Hand-off list of a level's spare cells, from the spare check's lists."""

import argparse
import csv
import re
import sys

FIELDS = ["name", "type", "cell", "x_um", "y_um", "orientation", "cluster", "region"]

# Added by the check of a layout with a metal-only change: whether the change
# uses the spare, and the change file's name where it does
CHANGE_FIELDS = FIELDS + ["used", "change"]

# A cell's orientation inside a partition placed flipped about its vertical axis
FLIPPED = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}


def read_spares(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"spare_list: no spares in {path}")
    fields = list(rows[0].keys())
    if fields not in (FIELDS, CHANGE_FIELDS):
        sys.exit(f"spare_list: {path} is not a spare list with the fields {','.join(FIELDS)}, "
                 f"and used and change after a change")
    for row in rows:
        if list(row.keys()) != fields or None in row.values():
            sys.exit(f"spare_list: {path} has a row that does not hold the fields {','.join(fields)}")
        if fields == CHANGE_FIELDS and not (row["used"] == "yes" and row["change"] or
                                            row["used"] == "no" and not row["change"]):
            sys.exit(f"spare_list: {row['name']} in {path} is marked used '{row['used']}', change '{row['change']}'")
    return rows


def read_def(path, pattern):
    units = None
    found = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = pattern.match(line)
            if match:
                found.append(match.groups())
    if units is None:
        sys.exit(f"spare_list: no units in {path}")
    return units, found


def partition_width(path):
    pattern = re.compile(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
    units, boxes = read_def(path, pattern)
    if len(boxes) != 1:
        sys.exit(f"spare_list: no die area in {path}")
    x0, _, x1, _ = (int(value) for value in boxes[0])
    if x0 != 0:
        sys.exit(f"spare_list: the die of {path} does not start at x = 0")
    return x1 / units


def partitions(path):
    pattern = re.compile(r"\s*- (u_partition_\d+) tcs_partition \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;")
    units, placed = read_def(path, pattern)
    if len(placed) != 4:
        sys.exit(f"spare_list: {len(placed)} placed partitions in {path}, four expected")
    return [(name, int(x) / units, int(y) / units, orient) for name, x, y, orient in placed]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["tcs_partition", "tcs_top"])
    parser.add_argument("--spares", required=True, help="the level's own spares, as the check lists them")
    parser.add_argument("--partition-spares", help="the partition's spares (top only)")
    parser.add_argument("--top-def", help="the top's final DEF, for the partitions' placement (top only)")
    parser.add_argument("--partition-def", help="the partition's final DEF, for its width (top only)")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    rows = read_spares(arguments.spares)
    sources = [arguments.spares]
    fields = list(rows[0].keys())

    # Partition spares in top coordinates, once for each instance
    if arguments.level == "tcs_top":
        if not (arguments.partition_spares and arguments.top_def and arguments.partition_def):
            sys.exit("spare_list: the top needs --partition-spares, --top-def and --partition-def")
        inner = read_spares(arguments.partition_spares)
        if list(inner[0].keys()) != FIELDS:
            sys.exit(f"spare_list: {arguments.partition_spares} is a list after a change, the partition takes none")
        width = partition_width(arguments.partition_def)
        for instance, origin_x, origin_y, orient in partitions(arguments.top_def):
            if orient not in ("N", "FN"):
                sys.exit(f"spare_list: {instance} is placed {orient}, only N and FN are handled")
            for row in inner:
                x = float(row["x_um"])
                if orient == "FN":
                    x = width - x
                    cell_orient = FLIPPED.get(row["orientation"])
                    if cell_orient is None:
                        sys.exit(f"spare_list: {row['name']} is placed {row['orientation']}")
                else:
                    cell_orient = row["orientation"]
                placed = dict(row, name=f"{instance}/{row['name']}", x_um=f"{origin_x + x:.3f}",
                              y_um=f"{origin_y + float(row['y_um']):.3f}", orientation=cell_orient,
                              cluster=f"{instance}/{row['cluster']}", region=f"{instance}/{row['region']}")
                if fields == CHANGE_FIELDS:
                    placed.update(used="no", change="")
                rows.append(placed)
        sources += [arguments.partition_spares, arguments.top_def, arguments.partition_def]

    with open(arguments.output, "w", newline="") as handle:
        handle.write(f"# {arguments.level} spare cells, generated by scripts/spare_list.py from "
                     f"{' '.join(sources)}; x_um and y_um are cell centres"
                     f"{'; used marks the spares that the named change takes' if fields == CHANGE_FIELDS else ''}\n")
        writer = csv.DictWriter(handle, fieldnames=fields, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    used = sum(1 for row in rows if row.get("used") == "yes")
    marked = f", {used} used by the change" if fields == CHANGE_FIELDS else ""
    print(f"spare_list: {arguments.level}, {len(rows)} spares in {arguments.output}{marked}")


if __name__ == "__main__":
    main()
