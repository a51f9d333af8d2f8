"""Merged GDS of the top: partitions and SRAMs in, every placed cell drawn."""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top-def", required=True)
parser.add_argument("--partition-def", required=True)
parser.add_argument("--top", default="tcs_top")
parser.add_argument("--partition", default="tcs_partition")
parser.add_argument("--sram", default="RM_IHPSG13_1P_64x64_c2_bm_bist")
args = parser.parse_args()

failures = []


def def_facts(path):
    """Die in microns and the count of placed instances by master."""
    with open(path) as file:
        text = file.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        sys.exit(f"handoff-gds: FAIL, no units or die area in {path}")
    box = [int(value) / int(units[1]) for value in die.groups()]
    masters = {}
    for master in re.findall(r"^\s*- \S+ (\S+) \+ (?:FIXED|PLACED)", text, re.M):
        masters[master] = masters.get(master, 0) + 1
    return box, masters


def placed(parent, child):
    return sum(instance.size() for instance in parent.each_inst() if instance.cell.name == child)


top_die, top_masters = def_facts(args.top_def)
partition_die, partition_masters = def_facts(args.partition_def)
partitions_expected = top_masters.get(args.partition, 0)
srams_expected = partition_masters.get(args.sram, 0)
if partitions_expected == 0 or srams_expected == 0:
    sys.exit(f"handoff-gds: FAIL, the DEFs place no {args.partition} or no {args.sram}")

layout = db.Layout()
layout.read(args.gds)
tops = [layout.cell(index).name for index in layout.each_top_cell()]
if tops != [args.top]:
    sys.exit(f"handoff-gds: FAIL, top cells {tops}, expected {args.top} alone")
top = layout.top_cell()

# Partitions and SRAMs
partition = layout.cell(args.partition)
sram = layout.cell(args.sram)
if partition is None or sram is None:
    sys.exit(f"handoff-gds: FAIL, no cell {args.partition} or {args.sram} in {args.gds}")
partitions = placed(top, args.partition)
srams = partitions * placed(partition, args.sram) + placed(top, args.sram)
if partitions != partitions_expected:
    failures.append(f"{partitions} partitions placed, the top DEF has {partitions_expected}")
if srams != partitions_expected * srams_expected:
    failures.append(f"{srams} SRAMs placed, the DEFs have {partitions_expected * srams_expected}")

# The partition is its layout, not its abstract.
box = partition.dbbox()
if [round(value, 3) for value in (box.left, box.bottom, box.right, box.top)] != partition_die:
    failures.append(f"{args.partition} spans {box}, its DEF die is {partition_die}")
if placed(partition, args.sram) != srams_expected or partition.child_instances() < 1000:
    failures.append(f"{args.partition} holds {partition.child_instances()} instances, not its cells")
box = top.dbbox()
if box.left > top_die[0] or box.bottom > top_die[1] or box.right < top_die[2] or box.top < top_die[3]:
    failures.append(f"{args.top} spans {box}, less than its die {top_die}")

# Every cell placed in the top or a partition has shapes of its own or instances.
for parent in (top, partition):
    empty = sorted({instance.cell.name for instance in parent.each_inst() if instance.cell.is_empty()})
    if empty:
        failures.append(f"cells without layout in {parent.name}: {' '.join(empty[:10])}")

for failure in failures:
    print(f"handoff-gds: FAIL, {failure}")
if failures:
    sys.exit(1)
print(
    f"handoff-gds: PASS, {args.top} with {partitions} partitions and {srams} SRAMs,"
    f" {partition.child_instances()} instances in each partition, {layout.cells()} cells"
)
