"""Digests of a level's final DEF and GDS, to tell a rebuilt base from the released one."""

import argparse
import hashlib
import os
import re
import resource
import sys
import time

import klayout.db as db


class LayoutError(Exception):
    pass


# Canonical text of shapes and instances
# Shapes are read back as KLayout objects, so a rewrite of the same layout
# (new dates, another record order) gives the same text.

def shape_object(shape):
    if shape.is_box():
        return shape.box
    if shape.is_path():
        return shape.path
    if shape.is_polygon() or shape.is_simple_polygon():
        return shape.polygon
    if shape.is_text():
        return shape.text
    return None


def geometry_key(item):
    if isinstance(item, db.Box):
        return f"box {item}"
    if isinstance(item, db.Path):
        return f"path {item}"
    if isinstance(item, db.Polygon):
        return f"polygon {item}"
    if isinstance(item, db.Text):
        return f"text {item.string!r} {item.trans} size={item.size} font={item.font} {item.halign} {item.valign}"
    raise LayoutError(f"no canonical form for {item!r}")


def properties_key(layout, prop_id):
    pairs = sorted((repr(key), repr(value)) for key, value in layout.properties(prop_id))
    return "props " + " ".join(f"{key}={value}" for key, value in pairs)


def shape_key(layout, shape, properties=True):
    item = shape_object(shape)
    if item is None:
        raise LayoutError(f"unexpected shape {shape}")
    key = geometry_key(item)
    if properties and shape.prop_id:
        key += " " + properties_key(layout, shape.prop_id)
    return key


def cell_names(layout):
    return {cell.cell_index(): cell.name for cell in layout.each_cell()}


def instance_key(layout, names, instance, properties=True):
    trans = instance.cplx_trans if instance.is_complex() else instance.trans
    key = f"{names[instance.cell_index]} {trans}"
    if instance.is_regular_array():
        key += f" array {instance.a} {instance.b} {instance.na}x{instance.nb}"
    if properties and instance.prop_id:
        key += " " + properties_key(layout, instance.prop_id)
    return key


def layer_keys(layout):
    """Layer indexes sorted by layer and datatype."""
    keys = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.append(((info.layer, info.datatype), index))
    return sorted(keys)


def read_layout(path):
    if not os.path.isfile(path):
        raise LayoutError(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise LayoutError(f"{path} cannot be read: {str(error).splitlines()[0]}")
    if layout.cells() == 0:
        raise LayoutError(f"{path} holds no cells")
    return layout


# GDS digest
# One cell and one layer at a time are sorted and hashed, so memory stays at
# the layout itself plus the largest layer of one cell.

def gds_digest(path, dump=None):
    layout = read_layout(path)
    digest = hashlib.sha256()
    counts = {"cells": 0, "shapes": 0, "instances": 0}

    def put(lines):
        text = "\n".join(lines) + "\n"
        digest.update(text.encode())
        if dump:
            dump.write(text)

    put([f"dbu {layout.dbu:.6g}"])
    layers = layer_keys(layout)
    names = cell_names(layout)
    for cell in sorted(layout.each_cell(), key=lambda cell: cell.name):
        counts["cells"] += 1
        put([f"cell {cell.name}"])
        for (layer, datatype), index in layers:
            shapes = cell.shapes(index)
            if shapes.is_empty():
                continue
            lines = sorted(shape_key(layout, shape) for shape in shapes.each())
            counts["shapes"] += len(lines)
            put([f"layer {layer}/{datatype} {len(lines)}"] + lines)
        lines = sorted(instance_key(layout, names, instance) for instance in cell.each_inst())
        counts["instances"] += len(lines)
        put([f"instances {len(lines)}"] + lines)
    return digest.hexdigest(), f"{counts['cells']} cells {counts['shapes']} shapes {counts['instances']} instances"


# DEF digest
# The header runs up to the die area. The writer may put its version, a
# date or a history there, and none of it is layout, so the whole block is
# left out rather than single words.

def def_digest(path):
    if not os.path.isfile(path):
        raise LayoutError(f"{path} is missing")
    digest = hashlib.sha256()
    lines = 0
    last = b""
    with open(path, "rb") as file:
        for line in file:
            if lines == 0 and not line.lstrip().startswith(b"DIEAREA"):
                continue
            digest.update(line)
            lines += 1
            if line.strip():
                last = line.strip()
    if lines == 0:
        raise LayoutError(f"{path} has no DIEAREA statement")
    if last != b"END DESIGN":
        raise LayoutError(f"{path} does not end with END DESIGN")
    return digest.hexdigest(), f"{lines} lines"


def level_digests(level, folder, dump_folder=None):
    """Digest and counts of each file, or the error that kept it from being read."""
    results = {}
    start = time.time()
    try:
        results["def"] = def_digest(os.path.join(folder, "final.def"))
    except LayoutError as error:
        results["def"] = error
    dump = None
    if dump_folder:
        os.makedirs(dump_folder, exist_ok=True)
        dump = open(os.path.join(dump_folder, f"{level}.gds.txt"), "w")
    try:
        results["gds"] = gds_digest(os.path.join(folder, "final.gds"), dump)
    except LayoutError as error:
        results["gds"] = error
    finally:
        if dump:
            dump.close()
    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    print(f"layout-digest: {level} in {time.time() - start:.1f} s, peak memory {peak:.0f} MB", file=sys.stderr)
    return results


def read_recorded(path):
    recorded = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not line.strip() or line.startswith("#"):
                continue
            match = re.match(r"(\S+) (def|gds) ([0-9a-f]{64})( .*)?$", line.rstrip("\n"))
            if not match:
                raise LayoutError(f"{path}:{number} cannot be parsed: {line.strip()}")
            recorded[(match[1], match[2])] = (match[3], (match[4] or "").strip())
    if not recorded:
        raise LayoutError(f"{path} records no digest")
    return recorded


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+", metavar="LEVEL=FOLDER", help="level and its final layout folder")
    parser.add_argument("--check", metavar="DIGESTS", help="fail on any difference from these recorded digests")
    parser.add_argument("--out", metavar="DIGESTS", help="write the digests to this file")
    parser.add_argument("--commit", help="commit of the layouts, for the first line of --out")
    parser.add_argument("--dump", metavar="FOLDER", help="also write the canonical GDS text of each level")
    args = parser.parse_args()

    levels = []
    for item in args.levels:
        level, separator, folder = item.partition("=")
        if not separator or not level or not folder:
            parser.error(f"{item} is not LEVEL=FOLDER")
        levels.append((level, folder))
    if args.out and not args.commit:
        parser.error("--out needs --commit")

    recorded = {}
    if args.check:
        try:
            recorded = read_recorded(args.check)
        except (OSError, LayoutError) as error:
            print(f"check-base: FAIL, {error}")
            return 1
        missing = sorted({level for level, _ in recorded} - {level for level, _ in levels})
        if missing:
            print(f"check-base: FAIL, {args.check} records {' '.join(missing)}, which is not checked")
            return 1

    lines = []
    failures = []
    for level, folder in levels:
        results = level_digests(level, folder, args.dump)
        for kind in ("def", "gds"):
            if isinstance(results[kind], LayoutError):
                failures.append(f"{level} {kind}")
                prefix = "check-base" if args.check else "layout-digest"
                print(f"{prefix}: FAIL {level} {kind.upper()}, {results[kind]}")
                continue
            value, counts = results[kind]
            lines.append(f"{level} {kind} {value} {counts}")
            if not args.check:
                print(lines[-1])
            elif (level, kind) not in recorded:
                failures.append(f"{level} {kind}")
                print(f"check-base: FAIL {level} {kind.upper()}, no digest recorded in {args.check}")
            elif recorded[(level, kind)][0] != value:
                failures.append(f"{level} {kind}")
                print(f"check-base: FAIL {level} {kind.upper()} differs from {args.check}")
                print(f"  recorded {recorded[(level, kind)][0]} {recorded[(level, kind)][1]}")
                print(f"  built    {value} {counts}")
            else:
                print(f"check-base: {level} {kind.upper()} equals the recorded base")

    if failures:
        if args.check:
            print(f"check-base: FAIL, {len(failures)} of {2 * len(levels)} files differ or cannot be read")
        return 1
    if args.out:
        with open(args.out, "w") as file:
            file.write(f"# Generated by scripts/layout_digest.py (make base-digests) from the final layouts of commit {args.commit}\n")
            file.write("\n".join(lines) + "\n")
    if args.check:
        print(f"check-base: PASS, {' and '.join(level for level, _ in levels)} DEF and GDS equal the base of {args.check}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
