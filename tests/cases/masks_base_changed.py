"""Copies of the top's GDS with one front-end shape, one instance or one Metal2 shape moved, for the mask comparison."""

import os
import sys

import klayout.db as db

base, out = sys.argv[1:3]
os.makedirs(out, exist_ok=True)


def read():
    layout = db.Layout()
    layout.read(base)
    return layout


def first_shape(cell, index):
    return min(cell.shapes(index).each(), key=lambda shape: (shape.bbox().left, shape.bbox().bottom, str(shape)))


# One shape of a standard cell moved by one grid step (5 nm), on Cont and on GatPoly
for name, layer in (("cont_moved", (6, 0)), ("gatpoly_moved", (5, 0))):
    layout = read()
    index = layout.find_layer(*layer)
    cells = sorted(cell.name for cell in layout.each_cell()
                   if cell.name.startswith("sg13g2_") and index is not None and not cell.shapes(index).is_empty())
    if not cells:
        sys.exit(f"masks_base_changed: no standard cell with shapes on {layer[0]}/{layer[1]} in {base}")
    cell = layout.cell(cells[0])
    shape = first_shape(cell, index)
    before = str(shape)
    shape.transform(db.Trans(5, 0))
    layout.write(os.path.join(out, f"{name}.gds"))
    print(f"masks_base_changed: {name}, {layer[0]}/{layer[1]} {before} in {cell.name} moved by 5 nm")

# One logic cell instance of the top moved by one site (480 nm)
layout = read()
top = layout.top_cell()
instances = [instance for instance in top.each_inst()
             if instance.cell.name.startswith("sg13g2_") and "fill" not in instance.cell.name]
if not instances:
    sys.exit(f"masks_base_changed: no standard cell placed in {top.name} of {base}")
instance = min(instances, key=lambda instance: (instance.trans.disp.x, instance.trans.disp.y, instance.cell.name))
before = f"{instance.cell.name} {instance.trans}"
instance.transform(db.Trans(480, 0))
layout.write(os.path.join(out, "instance_moved.gds"))
print(f"masks_base_changed: instance_moved, {before} in {top.name} moved by 480 nm")

# One Metal2 shape of the top moved by 5 nm, a change the comparison must pass
layout = read()
top = layout.top_cell()
index = layout.find_layer(10, 0)
if index is None or top.shapes(index).is_empty():
    sys.exit(f"masks_base_changed: no Metal2 shape in {top.name} of {base}")
shape = first_shape(top, index)
before = str(shape)
shape.transform(db.Trans(5, 0))
layout.write(os.path.join(out, "metal_moved.gds"))
print(f"masks_base_changed: metal_moved, Metal2 {before} in {top.name} moved by 5 nm")
