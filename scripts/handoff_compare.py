"""Port slacks of the block's hand-off views against the routed top or the flat design, by port group."""

import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--mode", choices=["func", "shift"], default="func")
parser.add_argument("--view-slow", required=True)
parser.add_argument("--layout-slow", required=True, help="reference table at the slow corner")
parser.add_argument("--view-fast", required=True)
parser.add_argument("--layout-fast", required=True, help="reference table at the fast corner")
parser.add_argument("--arrival-slow")
parser.add_argument("--arrival-fast")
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


# In functional mode the reference is the routed top under its own SDC, whose
# budgets count from a reference register. In shift mode it is the flat design
# under the same stand-alone SDC as the views, so no output gets a common-path
# credit on either side, and the bounds are those of the inputs.
reference = "the routed top" if args.mode == "func" else "the flat design"
if args.mode == "func":
    if not args.arrival_slow or not args.arrival_fast:
        sys.exit("handoff-check: FAIL, the functional comparison needs the arrival tables")
    arrivals = {"slow": table(args.arrival_slow, "clock"), "fast": table(args.arrival_fast, "clock")}
checks = [
    ("setup", "slow", "slack_max_ns", args.setup_bound, table(args.layout_slow, "port"), table(args.view_slow, "port")),
    ("hold", "fast", "slack_min_ns", args.hold_bound, table(args.layout_fast, "port"), table(args.view_fast, "port")),
]
failures = []
rows = []

for check, corner, column, bound, layout, view in checks:
    for port in sorted(set(view) - set(layout)):
        failures.append(f"{check} {corner}: {port} is in the views, not in {reference}")
    groups = {}
    for port, ours in layout.items():
        theirs = view.get(port)
        if theirs is None or theirs["present"] != "1":
            failures.append(f"{check} {corner}: {port} is missing from the views")
            continue
        if theirs["clock"] != ours["clock"]:
            failures.append(f"{check} {corner}: {port} is timed on {theirs['clock']} by the views, on {ours['clock']} in {reference}")
            continue
        entry = groups.setdefault(group(port), {"ports": 0, "clock": ours["clock"], "direction": ours["direction"], "crossing": 0, "pairs": []})
        entry["ports"] += 1
        pair = (slack(ours[column]), slack(theirs[column]))
        if (pair[0] is None) != (pair[1] is None):
            timed = reference if pair[0] is not None else "the views"
            failures.append(f"{check} {corner}: {port} is timed only by {timed}")
            continue
        if pair[0] is None:
            continue
        # In shift mode the only bound between the two clocks is a set_max_delay
        # with -ignore_clock_latency, which a Liberty arc cannot express, so a
        # port whose worst setup path in the reference crosses to the other
        # clock is listed and not compared.
        if args.mode == "shift" and check == "setup" and ours["far_clock"] not in (ours["clock"], "none"):
            entry["crossing"] += 1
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
        if clock == "none" or entry["crossing"] == len(pairs):
            rows.append((check, corner, name, entry["ports"], worst_layout, worst_view, spread, "", "bound by set_max_delay, not compared"))
            continue
        if entry["crossing"]:
            failures.append(f"{check} {corner}: only {entry['crossing']} of the ports of {name} cross between the clocks")
            continue

        # Outputs also lose the common-path credit of their reference register.
        credit = 0.0
        if args.mode == "func" and entry["direction"] == "output":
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


title = "Hand-off integration check of tcs_top" + ("" if args.mode == "func" else ", shift mode")
lines = [title, "", "Loaded:"]
for item in args.loaded:
    name, _, files = item.partition("=")
    lines.append(f"  {name:<14} {files}")
if args.mode == "func":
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
        "This report compares the functional views. The shift-mode views are",
        "compared with the flat design in a report of their own. The typical view",
        "is not compared.",
        "",
        f"{'check':<6} {'corner':<6} {'group':<16} {'ports':>5} {'routed':>8} {'view':>8}  {'view - routed':<15} {'allowed':<15} result",
    ]
else:
    lines += [
        "",
        "Slacks in ns: flat design (both levels' netlists and hand-off parasitics)",
        "against the shift-mode views (wrapper, abstract and Liberty), both under the",
        f"hand-off shift SDC. A view slack may lie at most {args.setup_bound:.3f} ns (setup) or",
        f"{args.hold_bound:.3f} ns (hold) above or below the flat design's. The SDC keeps that clock",
        "uncertainty on every port path, so a chip that meets the views' timing also",
        "meets the flat design's timing without it.",
        "",
        "Clock ports are not compared, since their slack is that of the data ports'",
        "paths. A port whose worst setup path in the flat design crosses to the",
        "other clock (ring_update) is bound only by the set_max_delay with",
        "-ignore_clock_latency between the clocks. It is listed but not compared, and",
        "the flat design's figure stands for it. The resets are compared like any",
        "other input, since in shift mode they reach the registers directly.",
        "",
        f"{'check':<6} {'corner':<6} {'group':<16} {'ports':>5} {'flat':>8} {'view':>8}  {'view - flat':<15} {'allowed':<15} result",
    ]
for row in rows:
    check, corner, name, ports, layout_worst, view_worst, spread, allowed, verdict = row
    lines.append(
        f"{check:<6} {corner:<6} {name:<16} {ports:>5} {cell(layout_worst):>8} {cell(view_worst):>8}  {spread:<15} {allowed:<15} {verdict}"
    )
lines.append("")
for failure in failures:
    lines.append(f"FAIL {failure}")
mode = "" if args.mode == "func" else " shift mode"
if failures:
    lines.append(f"handoff-check: FAIL{mode}, {len(failures)} ports outside the bounds or missing")
else:
    lines.append(f"handoff-check: PASS{mode}, every port present and within the bounds")

with open(args.report, "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines[-min(len(lines), 60):]))
sys.exit(1 if failures else 0)
