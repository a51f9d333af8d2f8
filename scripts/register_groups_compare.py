#!/usr/bin/env python3
"""Two register group tables of one level side by side.

Reads two tables written by register_groups.py (the same level, two grades
or releases) and writes one list-table with each row's power in both and
their ratio. Rows are joined by their first column; a row found in only one
table is kept with a dash on the other side. Exits 1 on a table it cannot
read.
"""

import argparse
import sys


def read_table(path):
    """Rows of a list-table as lists of cell strings, the header first."""
    rows = []
    with open(path) as handle:
        for line in handle:
            stripped = line.rstrip("\n")
            if stripped.startswith("   * - "):
                rows.append([stripped[len("   * - "):].strip()])
            elif stripped.startswith("     - ") or stripped == "     -":
                if not rows:
                    raise ValueError(f"{path}: cell before the first row")
                rows[-1].append(stripped[len("     -"):].strip())
    if len(rows) < 2:
        raise ValueError(f"{path}: no table rows")
    header = rows[0]
    for row in rows[1:]:
        if len(row) != len(header):
            raise ValueError(f"{path}: row '{row[0]}' has {len(row)} cells, the header {len(header)}")
    return header, rows[1:]


def column(header, name, path):
    if name not in header:
        raise ValueError(f"{path}: no column '{name}'")
    return header.index(name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True, help="table of the earlier grade")
    parser.add_argument("--after", required=True, help="table of the later grade")
    parser.add_argument("--before-label", required=True)
    parser.add_argument("--after-label", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        before_header, before_rows = read_table(args.before)
        after_header, after_rows = read_table(args.after)
        before_power = column(before_header, "Power (mW)", args.before)
        after_power = column(after_header, "Power (mW)", args.after)
        after_flops = column(after_header, "Flops", args.after)
        after_edges = column(after_header, "Clock edges per crossing", args.after)
    except (OSError, ValueError) as error:
        print(f"register-groups-compare: FAIL, {error}")
        return 1

    before = {row[0]: row for row in before_rows}
    after = {row[0]: row for row in after_rows}
    names = [row[0] for row in after_rows] + [row[0] for row in before_rows if row[0] not in after]

    lines = [
        f".. list-table:: {args.title}",
        "   :header-rows: 1",
        "",
        "   * - Group",
        f"     - Flops ({args.after_label})",
        f"     - Clock edges per crossing ({args.after_label})",
        f"     - Power {args.before_label} (mW)",
        f"     - Power {args.after_label} (mW)",
        f"     - {args.after_label} / {args.before_label}",
    ]
    for name in names:
        old = before.get(name)
        new = after.get(name)
        old_mw = old[before_power] if old else "-"
        new_mw = new[after_power] if new else "-"
        try:
            ratio = f"{float(new_mw) / float(old_mw):.2f}" if float(old_mw) > 0 else "-"
        except ValueError:
            ratio = "-"
        cells = [name, new[after_flops] if new else "-", new[after_edges] if new else "-", old_mw, new_mw, ratio]
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in cells[1:])

    # A top's table holds the partitions' own power as a row. The top's own
    # cells are the total less that row, on each side.
    partitions = "partitions (their own power)"
    if partitions in before and partitions in after and "total" in before and "total" in after:
        try:
            old_own = float(before["total"][before_power]) - float(before[partitions][before_power])
            new_own = float(after["total"][after_power]) - float(after[partitions][after_power])
        except ValueError as error:
            print(f"register-groups-compare: FAIL, total or partitions row: {error}")
            return 1
        ratio = f"{new_own / old_own:.2f}" if old_own > 0 else "-"
        lines.append("   * - total of the top's own cells")
        lines.extend(f"     - {cell}".rstrip() for cell in ["", "", f"{old_own:.3f}", f"{new_own:.3f}", ratio])

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    only = sorted(set(before) ^ set(after))
    print(f"register-groups-compare: {args.out}, {len(names)} rows" + (f", in one table only: {', '.join(only)}" if only else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
