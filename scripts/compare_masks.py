"""Masks that a metal-only change of the top needs, from its GDS against the base's."""

import argparse
import collections
import hashlib
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

from layout_digest import LayoutError, cell_names, geometry_key, instance_key, layer_keys, read_layout, shape_object

# Metal and via layers that a metal-only change may touch, by the kit's names
STACK = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
         "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")


def kit_layer_names():
    """Layer name by (layer, datatype), and base name by layer number, from the kit's layer properties."""
    path = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    if not os.path.isfile(path):
        raise LayoutError(f"no layer properties at {path}, PDK_ROOT must point to the kit")
    names = {}
    bases = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name")
        source = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source") or "")
        if not name or not source:
            continue
        key = (int(source[1]), int(source[2]))
        names.setdefault(key, name)
        bases.setdefault(key[0], name.split(".")[0])
    if not names:
        raise LayoutError(f"{path} names no layers")
    return names, bases


# Via cells
# The router's vias are cells of their own, placed by the thousand. A cell
# without instances whose shapes all lie on the metal stack is taken as a
# via: its placements are compared as shapes on their layers, not as moved
# instances. Only the via placements that differ are flattened, since
# flattening them all would take most of the run.

def via_cells(layout, allowed):
    """Shapes of each via cell with their layers, and a digest of the shapes."""
    cells = {}
    layers = layer_keys(layout)
    for cell in layout.each_cell():
        if cell.child_instances() or cell.is_empty():
            continue
        pieces = []
        for key, index in layers:
            for shape in cell.shapes(index).each():
                item = shape_object(shape)
                if not allowed(key) or item is None:
                    pieces = None
                    break
                pieces.append((key, item))
            if pieces is None:
                break
        if pieces:
            text = "\n".join(sorted(f"{key[0]}/{key[1]} {geometry_key(item)}" for key, item in pieces))
            cells[cell.cell_index()] = (pieces, hashlib.sha256(text.encode()).hexdigest()[:16])
    return cells


def cell_contents(layout, names, cell, vias, layers):
    """Shape keys by layer, via placements, and the placements of every other cell."""
    shapes = collections.defaultdict(list)
    for key, index in layers:
        for shape in cell.shapes(index).each():
            item = shape_object(shape)
            if item is None:
                raise LayoutError(f"unexpected shape {shape} in {cell.name}")
            shapes[key].append(geometry_key(item))
    via_placements = {}
    via_keys = []
    placements = []
    for instance in cell.each_inst():
        via = vias.get(instance.cell_index)
        if via is None:
            placements.append(instance_key(layout, names, instance, properties=False))
            continue
        key = via[1] + " " + instance_key(layout, names, instance, properties=False)
        via_keys.append(key)
        via_placements[key] = (via[0], instance.cell_inst)
    return shapes, via_keys, via_placements, placements


def flattened(placements, counts):
    """Shape keys by layer of the counted via placements."""
    shapes = collections.defaultdict(collections.Counter)
    for key, count in counts.items():
        pieces, array = placements[key]
        for trans in array.each_cplx_trans():
            for layer, item in pieces:
                shapes[layer][geometry_key(item.transformed(trans))] += count
    return shapes


def examples(counts):
    return sorted(counts)[:3]


# Drawn geometry
# Shapes can change while the merged geometry of their layer stays the same,
# for example a via pad added inside a cell's pin. Around each changed shape
# the cell is flattened in both layouts and the two merged layers are
# compared, so the report can tell which layers need a new mask. Texts draw
# nothing. A cell with more changed shapes than the limit is taken as changed.

GEOMETRY_LIMIT = 100000
PARSERS = {"box": db.Box, "path": db.Path, "polygon": db.Polygon}


def geometry_differs(base, changed, cell_name, key, items):
    if len(items) > GEOMETRY_LIMIT:
        return True
    area = db.Region()
    for item in items:
        kind, _, text = item.partition(" ")
        if kind in PARSERS:
            area.insert(PARSERS[kind].from_s(text).bbox())
    if area.is_empty():
        return False
    area.merge()
    drawn = []
    for layout in (base, changed):
        cell = layout.cell(cell_name)
        index = layout.find_layer(key[0], key[1])
        region = db.Region()
        if cell is not None and index is not None:
            region = db.Region(db.RecursiveShapeIterator(layout, cell, index, area, False)) & area
        drawn.append(region)
    return not (drawn[0] ^ drawn[1]).is_empty()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="GDS of the base")
    parser.add_argument("changed", help="GDS of the changed layout")
    parser.add_argument("--report", help="also write the report to this file")
    args = parser.parse_args()
    start = time.time()
    report = []

    def say(line=""):
        print(line)
        report.append(line)

    def finish(status):
        if args.report:
            os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
            with open(args.report, "w") as file:
                file.write("\n".join(report) + "\n")
        return status

    try:
        names, bases = kit_layer_names()
        base = read_layout(args.base)
        changed = read_layout(args.changed)
    except (LayoutError, ElementTree.ParseError) as error:
        say(f"masks: FAIL, {error}")
        return finish(1)

    def allowed(key):
        return bases.get(key[0]) in STACK

    def layer_name(key):
        if key in names:
            return names[key]
        return f"{bases.get(key[0], 'unknown')}.unlisted"

    say("Mask comparison")
    say(f"base:    {args.base}")
    say(f"changed: {args.changed}")
    say()
    failures = []

    # Top cells and placed cells
    base_tops = sorted(base.cell(index).name for index in base.each_top_cell())
    changed_tops = sorted(changed.cell(index).name for index in changed.each_top_cell())
    if base_tops != changed_tops:
        failures.append(f"top cells differ: base {' '.join(base_tops)}, changed {' '.join(changed_tops)}")
    base_vias = via_cells(base, allowed)
    changed_vias = via_cells(changed, allowed)
    base_cells = {cell.name: cell for cell in base.each_cell() if cell.cell_index() not in base_vias}
    changed_cells = {cell.name: cell for cell in changed.each_cell() if cell.cell_index() not in changed_vias}
    for side, names_only in (("base", base_cells.keys() - changed_cells.keys()),
                             ("changed", changed_cells.keys() - base_cells.keys())):
        if names_only:
            failures.append(f"cells only in the {side} layout: {' '.join(sorted(names_only)[:10])}")

    # Shapes by cell and layer, and placements by cell
    layer_changes = collections.defaultdict(lambda: {"added": 0, "removed": 0, "cells": [], "drawn": False})
    examples_by_layer = {}
    base_layers = layer_keys(base)
    base_names = cell_names(base)
    changed_names = cell_names(changed)
    changed_layers = layer_keys(changed)
    empty = ({}, [], {}, [])
    for name in sorted(base_cells.keys() | changed_cells.keys()):
        try:
            base_contents = empty
            if name in base_cells:
                base_contents = cell_contents(base, base_names, base_cells[name], base_vias, base_layers)
            changed_contents = empty
            if name in changed_cells:
                changed_contents = cell_contents(changed, changed_names, changed_cells[name], changed_vias, changed_layers)
        except LayoutError as error:
            say(f"masks: FAIL, {error}")
            return finish(1)
        base_shapes, base_via_keys, base_via_placements, base_placements = base_contents
        changed_shapes, changed_via_keys, changed_via_placements, changed_placements = changed_contents

        # Vias that differ, flattened, then every shape of the cell by layer
        base_via_counts = collections.Counter(base_via_keys)
        changed_via_counts = collections.Counter(changed_via_keys)
        base_only = flattened(base_via_placements, base_via_counts - changed_via_counts)
        changed_only = flattened(changed_via_placements, changed_via_counts - base_via_counts)
        for key in sorted(base_shapes.keys() | changed_shapes.keys() | base_only.keys() | changed_only.keys()):
            base_counts = collections.Counter(base_shapes.get(key, []))
            changed_counts = collections.Counter(changed_shapes.get(key, []))
            if base_counts == changed_counts and key not in base_only and key not in changed_only:
                continue
            added = (changed_counts - base_counts) + changed_only.get(key, collections.Counter())
            removed = (base_counts - changed_counts) + base_only.get(key, collections.Counter())
            added, removed = added - removed, removed - added
            if not added and not removed:
                continue
            entry = layer_changes[key]
            entry["added"] += sum(added.values())
            entry["removed"] += sum(removed.values())
            entry["cells"].append(name)
            entry["drawn"] = entry["drawn"] or geometry_differs(base, changed, name, key, list(added) + list(removed))
            examples_by_layer.setdefault(key, (name, examples(added), examples(removed)))

        # Placements of every other cell
        base_counts = collections.Counter(base_placements)
        changed_counts = collections.Counter(changed_placements)
        if base_counts != changed_counts:
            added = changed_counts - base_counts
            removed = base_counts - changed_counts
            failures.append(f"placements in {name} differ: {sum(added.values())} added, {sum(removed.values())} removed")
            failures += [f"  removed {example}" for example in examples(removed)]
            failures += [f"  added   {example}" for example in examples(added)]

    # Layer table
    say("Layers that differ. Shapes are counted in each cell that holds them, so a")
    say("change inside the partition counts once and not for every placement, and")
    say("router vias count as their shapes. A layer whose merged geometry is the")
    say("same in both layouts (drawn: same) needs no new mask.")
    say()
    say(f"{'layer':<20} {'gds':>7} {'added':>8} {'removed':>8}  {'drawn':<8} {'allowed':<8} cells")
    for key in sorted(layer_changes, key=lambda key: (not allowed(key), key)):
        entry = layer_changes[key]
        drawn = "changed" if entry["drawn"] else "same"
        mark = "yes" if allowed(key) else "no"
        say(f"{layer_name(key):<20} {f'{key[0]}/{key[1]}':>7} {entry['added']:>8} {entry['removed']:>8}  "
            f"{drawn:<8} {mark:<8} {' '.join(entry['cells'])}")
        if not allowed(key):
            failures.append(f"{layer_name(key)} {key[0]}/{key[1]} differs, a layer below Metal1 or off the metal stack")
    if not layer_changes:
        say("(none)")
    say()
    if examples_by_layer:
        say("Examples, up to three shapes each way on each layer:")
    for key in sorted(examples_by_layer):
        cell, added_examples, removed_examples = examples_by_layer[key]
        for example in removed_examples:
            say(f"  {layer_name(key)} in {cell} removed {example}")
        for example in added_examples:
            say(f"  {layer_name(key)} in {cell} added   {example}")
    say()

    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    say(f"masks: compared {len(base_cells.keys() | changed_cells.keys())} placed cells and "
        f"{len(changed_vias)} via cells in {time.time() - start:.1f} s, peak memory {peak:.0f} MB")
    differing = " ".join(f"{layer_name(key)}({key[0]}/{key[1]})" for key in sorted(layer_changes))
    masks = " ".join(f"{layer_name(key)}({key[0]}/{key[1]})"
                     for key in sorted(layer_changes) if layer_changes[key]["drawn"])
    if failures:
        for failure in failures:
            say(failure if failure.startswith("  ") else f"masks: FAIL, {failure}")
        say(f"masks: FAIL, the change is not metal-only, layers that differ: {differing or 'none'}")
        return finish(1)
    if layer_changes:
        say(f"masks: layers that differ: {differing}")
        say(f"masks: new masks: {masks or 'none'}")
        count = f"{len(layer_changes)} layer" + ("s differ" if len(layer_changes) > 1 else " differs")
        say(f"masks: PASS, cells and placements unchanged, {count}, all on the metal stack")
    else:
        say("masks: PASS, the layouts are equal on every layer")
    return finish(0)


if __name__ == "__main__":
    sys.exit(main())
