"""Port slacks of the block's hand-off views against those of the routed top, by port group."""

import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--view-slow", required=True)
parser.add_argument("--layout-slow", required=True)
parser.add_argument("--view-fast", required=True)
parser.add_argument("--layout-fast", required=True)
parser.add_argument("--arrival-slow", required=True)
parser.add_argument("--arrival-fast", required=True)
parser.add_argument("--setup-bound", type=float, required=True)
parser.add_argument("--hold-bound", type=float, required=True)
parser.add_argument("--loaded", action="append", default=[], help="NAME=FILES, one line of the report")
parser.add_argument("--report", required=True)
args = parser.parse_args()


def table(path, key):
    try:
        with open(path) as file:
            return {row[key]: row for row in csv.DictReader(file, delimiter="\t")}
    except OSError as error:
        sys.exit(f"handoff-check: FAIL, cannot read {path}: {error}")


def slack(text):
    value = float(text) if re.fullmatch(r"-?[0-9.eE+-]+", text) else None
    return None if value is None or abs(value) > 1e6 else value


def group(port):
    return re.sub(r"\[\d+\]$", "", port)


arrivals = {"slow": table(args.arrival_slow, "clock"), "fast": table(args.arrival_fast, "clock")}
checks = [
    ("setup", "slow", "slack_max_ns", args.setup_bound, table(args.layout_slow, "port"), table(args.view_slow, "port")),
    ("hold", "fast", "slack_min_ns", args.hold_bound, table(args.layout_fast, "port"), table(args.view_fast, "port")),
]
failures = []
rows = []

for check, corner, column, bound, layout, view in checks:
    for port in sorted(set(view) - set(layout)):
        failures.append(f"{check} {corner}: {port} is in the views, not in the routed top")
    groups = {}
    for port, ours in layout.items():
        theirs = view.get(port)
        if theirs is None or theirs["present"] != "1":
            failures.append(f"{check} {corner}: {port} is missing from the views")
            continue
        if theirs["clock"] != ours["clock"]:
            failures.append(f"{check} {corner}: {port} is timed on {theirs['clock']} by the views, on {ours['clock']} in the routed top")
            continue
        entry = groups.setdefault(group(port), {"ports": 0, "clock": ours["clock"], "direction": ours["direction"], "pairs": []})
        entry["ports"] += 1
        pair = (slack(ours[column]), slack(theirs[column]))
        if (pair[0] is None) != (pair[1] is None):
            timed = "the routed top" if pair[0] is not None else "the views"
            failures.append(f"{check} {corner}: {port} is timed only by {timed}")
            continue
        if pair[0] is not None:
            entry["pairs"].append((port, *pair))

    for name, entry in sorted(groups.items()):
        pairs = entry["pairs"]
        clock = entry["clock"]
        if not pairs:
            rows.append((check, corner, name, entry["ports"], "", "", "", "", "untimed in both"))
            continue
        worst_layout = min(pair[1] for pair in pairs)
        worst_view = min(pair[2] for pair in pairs)
        differences = [(pair[2] - pair[1], pair[0]) for pair in pairs]
        low, high = min(differences)[0], max(differences)[0]
        spread = f"{low:+.3f} {high:+.3f}"
        if clock == "source":
            rows.append((check, corner, name, entry["ports"], worst_layout, worst_view, spread, "", "clock port, not compared"))
            continue
        if clock == "none":
            rows.append((check, corner, name, entry["ports"], worst_layout, worst_view, spread, "", "bound by set_max_delay, not compared"))
            continue

        # Outputs also lose the common-path credit of their reference register.
        credit = 0.0
        if entry["direction"] == "output":
            arrival = arrivals[corner].get(clock)
            if arrival is None:
                failures.append(f"{check} {corner}: no arrival of {clock} for {name}")
                continue
            credit = float(arrival["late_ns"]) - float(arrival["early_ns"])
        allowed = (-bound - credit, bound)
        outside = [(difference, port) for difference, port in differences if not allowed[0] <= difference <= allowed[1]]
        for difference, port in outside:
            failures.append(
                f"{check} {corner}: {port} differs by {difference:+.3f} ns, outside {allowed[0]:+.3f} to {allowed[1]:+.3f}"
            )
        verdict = f"FAIL {len(outside)} ports" if outside else "pass"
        rows.append((check, corner, name, entry["ports"], worst_layout, worst_view, spread, f"{allowed[0]:+.3f} {allowed[1]:+.3f}", verdict))


def cell(value):
    return f"{value:.3f}" if isinstance(value, float) else str(value)


lines = ["Hand-off integration check of tcs_top", "", "Loaded:"]
for item in args.loaded:
    name, _, files = item.partition("=")
    lines.append(f"  {name:<14} {files}")
lines += [
    "",
    "Slacks in ns: routed top (its SDC and parasitics) against the views (hand-off",
    f"SDC, wrapper, abstract and Liberty). A view slack may lie at most {args.setup_bound:.3f} ns",
    f"(setup) or {args.hold_bound:.3f} ns (hold) above or below the routed top's. Outputs may also",
    "fall short by their reference register's early/late spread.",
    "",
    "Clock ports are not compared, since their slack is that of the data ports'",
    "paths. Ports that only a set_max_delay with -ignore_clock_latency bounds",
    "(the raw resets and ring_update) are listed but not compared either. The",
    "timing view folds the capture clock's latency into its check arcs, so it",
    "cannot drop that latency, and its slack there is high by about the latency.",
    "The routed top's figure stands for these ports.",
    "",
    "Only the functional mode is compared, since the timing views are written",
    "with scan_mode and scan_en held low. The typical view is not compared.",
    "",
    f"{'check':<6} {'corner':<6} {'group':<16} {'ports':>5} {'routed':>8} {'view':>8}  {'view - routed':<15} {'allowed':<15} result",
]
for row in rows:
    check, corner, name, ports, layout_worst, view_worst, spread, allowed, verdict = row
    lines.append(
        f"{check:<6} {corner:<6} {name:<16} {ports:>5} {cell(layout_worst):>8} {cell(view_worst):>8}  {spread:<15} {allowed:<15} {verdict}"
    )
lines.append("")
for failure in failures:
    lines.append(f"FAIL {failure}")
if failures:
    lines.append(f"handoff-check: FAIL, {len(failures)} ports outside the bounds or missing")
else:
    lines.append("handoff-check: PASS, every port present and within the bounds")

with open(args.report, "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines[-min(len(lines), 60):]))
sys.exit(1 if failures else 0)
