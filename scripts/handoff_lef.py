"""Abstract of the top against its final DEF: size, pins, supply straps and obstructions."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--macro", default="tcs_top")
parser.add_argument("--supply-layer", default="TopMetal2")
parser.add_argument("--obstruction-layers", default="Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1")
args = parser.parse_args()


def fail(message):
    sys.exit(f"handoff-lef: FAIL, {message}")


# Pin shapes of each orientation, relative to the placement point
orientations = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
}


def rectangle(layer, x1, y1, x2, y2):
    return (layer, round(min(x1, x2), 3), round(min(y1, y2), 3), round(max(x1, x2), 3), round(max(y1, y2), 3))


def read_def(path):
    with open(path) as file:
        text = file.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not section:
        fail(f"no units, die area or pins in {path}")
    scale = int(units[1])
    pins = {}
    for block in section[1].split(";"):
        if not block.strip():
            continue
        head = re.match(r"\s*- (\S+) ", block)
        if not head:
            fail(f"pin entry not understood in {path}: {block.strip()[:60]}")
        name = head[1]
        direction = re.search(r"\+ DIRECTION (\w+)", block)
        use = re.search(r"\+ USE (\w+)", block)
        shapes = set()
        for port in re.split(r"\+ PORT", block)[1:] or [block]:
            placement = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not placement or placement[3] not in orientations:
                fail(f"pin {name} has no placement in N, S, FN or FS")
            x0, y0 = int(placement[1]), int(placement[2])
            turn = orientations[placement[3]]
            for layer, *corners in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                x1, y1 = turn(int(corners[0]), int(corners[1]))
                x2, y2 = turn(int(corners[2]), int(corners[3]))
                shapes.add(rectangle(layer, (x0 + x1) / scale, (y0 + y1) / scale, (x0 + x2) / scale, (y0 + y2) / scale))
        pins[name] = {
            "direction": direction[1] if direction else "",
            "use": use[1] if use else "SIGNAL",
            "shapes": shapes,
        }
    box = [int(value) / scale for value in die.groups()]
    return box, pins


def read_lef(path, macro):
    with open(path) as file:
        text = file.read()
    body = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}\b", text, re.S | re.M)
    if not body:
        fail(f"no macro {macro} in {path}")
    body = body[1]
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
    if not size:
        fail(f"{macro} has no SIZE")
    if origin and (float(origin[1]), float(origin[2])) != (0.0, 0.0):
        fail(f"{macro} has its origin at {origin[1]} {origin[2]}")
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+) ;", pin)
        use = re.search(r"USE (\w+) ;", pin)
        shapes = set()
        layer = None
        for line in pin.splitlines():
            word = line.split()
            if word[:1] == ["LAYER"] and word[-1] == ";" and len(word) == 3:
                layer = word[1]
            elif word[:1] == ["RECT"]:
                shapes.add(rectangle(layer, *map(float, word[1:5])))
        pins[name] = {"direction": direction[1] if direction else "", "use": use[1] if use else "SIGNAL", "shapes": shapes}
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    layers = re.findall(r"^\s*LAYER (\S+) ;", obstruction[1], re.M) if obstruction else []
    return (float(size[1]), float(size[2])), pins, layers


die, def_pins = read_def(args.def_file)
size, lef_pins, obstruction_layers = read_lef(args.lef, args.macro)
failures = []

# Size
if die[:2] != [0.0, 0.0] or (round(die[2], 3), round(die[3], 3)) != size:
    failures.append(f"size {size[0]} by {size[1]}, the DEF's die is {die}")

# Pins, their direction, use and shapes
for name in sorted(set(def_pins) - set(lef_pins)):
    failures.append(f"pin {name} of the DEF is not in the abstract")
for name in sorted(set(lef_pins) - set(def_pins)):
    failures.append(f"pin {name} of the abstract is not in the DEF")
for name in sorted(set(def_pins) & set(lef_pins)):
    ours, theirs = lef_pins[name], def_pins[name]
    if ours["direction"] != theirs["direction"] or ours["use"] != theirs["use"]:
        failures.append(f"pin {name} is {ours['direction']} {ours['use']}, {theirs['direction']} {theirs['use']} in the DEF")
    if not theirs["shapes"] <= ours["shapes"]:
        missing = sorted(theirs["shapes"] - ours["shapes"])
        failures.append(f"pin {name} lacks {len(missing)} shapes of the DEF, such as {missing[0]}")

# Supply straps
straps = {}
for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    pin = lef_pins.get(name)
    straps[name] = len([shape for shape in pin["shapes"] if shape[0] == args.supply_layer]) if pin else 0
    if not pin or pin["use"] != use or straps[name] == 0:
        failures.append(f"no {use} pin {name} with shapes on {args.supply_layer}")

# Obstructions
wanted = args.obstruction_layers.split()
if sorted(obstruction_layers) != sorted(wanted):
    failures.append(f"obstructions on {' '.join(obstruction_layers)}, wanted exactly {' '.join(wanted)}")

for failure in failures[:40]:
    print(f"handoff-lef: FAIL, {failure}")
if failures:
    sys.exit(f"handoff-lef: FAIL, {len(failures)} differences between {args.lef} and {args.def_file}")
signals = len([pin for pin in lef_pins.values() if pin["use"] not in ("POWER", "GROUND")])
print(
    f"handoff-lef: PASS, {size[0]} by {size[1]} um as the DEF's die, {signals} signal pins as placed in the DEF,"
    f" VDD and VSS with {straps['VDD']} and {straps['VSS']} shapes on {args.supply_layer},"
    f" obstructions on {' '.join(wanted)}"
)
