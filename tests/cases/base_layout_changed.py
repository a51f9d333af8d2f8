"""Copies of a level's final layout, each with one small change, for the base digest check."""

import os
import re
import sys

import klayout.db as db

good, out = sys.argv[1:3]
good_def = os.path.abspath(os.path.join(good, "final.def"))
good_gds = os.path.abspath(os.path.join(good, "final.gds"))


def case(name, def_file=None, gds_file=None):
    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)
    for source, target in ((def_file, "final.def"), (gds_file, "final.gds")):
        if source:
            os.symlink(source, os.path.join(folder, target))
    return folder


# GDS written back unchanged: the digest must not see the new dates.
layout = db.Layout()
layout.read(good_gds)
folder = case("rewritten", def_file=good_def)
layout.write(os.path.join(folder, "final.gds"))

# One Metal2 shape of the top cell moved by one grid step (5 nm)
top = layout.top_cell()
metal2 = layout.find_layer(10, 0)
if metal2 is None or top.shapes(metal2).is_empty():
    sys.exit(f"base_layout_changed: no Metal2 shape in {top.name} of {good_gds}")
shape = min(top.shapes(metal2).each(), key=lambda shape: (shape.bbox().left, shape.bbox().bottom, str(shape)))
before = str(shape)
shape.transform(db.Trans(5, 0))
folder = case("gds_shape_moved", def_file=good_def)
layout.write(os.path.join(folder, "final.gds"))
print(f"base_layout_changed: gds_shape_moved, Metal2 {before} in {top.name} moved by 5 nm")

# One placed logic cell of the DEF moved by one site (480 nm)
folder = case("def_component_moved", gds_file=good_gds)
placed = re.compile(r"^(\s*- \S+ (\S+) .*\+ PLACED \( )(-?\d+)( -?\d+ \) \S+.*)$")
moved = None
with open(good_def) as source, open(os.path.join(folder, "final.def"), "w") as target:
    for line in source:
        match = placed.match(line)
        if match and moved is None and "fill" not in match[2].lower():
            line = f"{match[1]}{int(match[3]) + 480}{match[4]}\n"
            moved = line.strip()
        target.write(line)
if moved is None:
    sys.exit(f"base_layout_changed: no placed component in {good_def}")
print(f"base_layout_changed: def_component_moved, now {moved}")

# GDS cut short, and a DEF that is missing
folder = case("gds_truncated", def_file=good_def)
with open(good_gds, "rb") as source, open(os.path.join(folder, "final.gds"), "wb") as target:
    target.write(source.read(os.path.getsize(good_gds) // 2))
case("def_missing", gds_file=good_gds)
print("base_layout_changed: gds_truncated and def_missing written")
