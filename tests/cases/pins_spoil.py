"""Spoiled copy of a level's DEF with one change that the pin plan check must name."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("good")
parser.add_argument("out")
changes = parser.add_subparsers(dest="change", required=True)
change = changes.add_parser("move-pin", help="move a pin by DX DY um")
change.add_argument("pin")
change.add_argument("dx", type=float)
change.add_argument("dy", type=float)
change = changes.add_parser("move-pin-to", help="move a pin to X um along the north or south edge")
change.add_argument("pin")
change.add_argument("x", type=float)
change = changes.add_parser("swap-pins")
change.add_argument("first")
change.add_argument("second")
change = changes.add_parser("pin-layer")
change.add_argument("pin")
change.add_argument("layer")
change = changes.add_parser("remove-pin")
change.add_argument("pin")
change = changes.add_parser("grow-die", help="move the die's east edge by DX um")
change.add_argument("dx", type=float)
change = changes.add_parser("move-strap", help="move the INDEX-th strap of a net on a layer across its length")
change.add_argument("net")
change.add_argument("layer")
change.add_argument("index", type=int)
change.add_argument("delta", type=float)
change = changes.add_parser("shorten-strap", help="pull the far end of the INDEX-th strap back")
change.add_argument("net")
change.add_argument("layer")
change.add_argument("index", type=int)
change.add_argument("delta", type=float)
change = changes.add_parser("truncate", help="keep the first part of the lines")
change.add_argument("fraction", type=float)
arguments = parser.parse_args()

with open(arguments.good) as source:
    lines = source.readlines()
units = int(next(line.split()[3] for line in lines if line.startswith("UNITS DISTANCE MICRONS")))


def dbu(value):
    return round(value * units)


def fail(text):
    sys.exit(f"pins_spoil: {text}")


def pin_place(name):
    """Line number and match of a pin's placement."""
    start = next((number for number, line in enumerate(lines) if line.split()[:2] == ["-", name]), None)
    if start is None:
        fail(f"no pin {name} in {arguments.good}")
    place = re.compile(r"(\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))")
    for number in range(start, len(lines)):
        match = place.search(lines[number])
        if match:
            return number, match
        if lines[number].rstrip().endswith(";"):
            break
    fail(f"pin {name} has no placement")


def set_place(number, match, x, y):
    lines[number] = lines[number][:match.start()] + f"{match[1]}{x} {y}{match[4]}" + lines[number][match.end():]


def strap(net, layer, index):
    """Line number and match of a net's INDEX-th straight wire of a layer in SPECIALNETS."""
    section = next(number for number, line in enumerate(lines) if line.startswith("SPECIALNETS"))
    start = next((number for number in range(section, len(lines)) if lines[number].split()[:2] == ["-", net]), None)
    if start is None:
        fail(f"no special net {net}")
    wire = re.compile(rf"({layer} \d+ \+ SHAPE \S+ \( )(-?\d+) (-?\d+)( \) \( )(-?\d+|\*) (-?\d+|\*)( \))")
    found = 0
    for number in range(start, len(lines)):
        match = wire.search(lines[number])
        if match:
            if found == index:
                return number, match
            found += 1
        if lines[number].rstrip().endswith(";"):
            break
    fail(f"{net} has {found} wires on {layer}, none with index {index}")


if arguments.change == "move-pin":
    number, match = pin_place(arguments.pin)
    x, y = int(match[2]) + dbu(arguments.dx), int(match[3]) + dbu(arguments.dy)
    set_place(number, match, x, y)
    print(f"pins_spoil: {arguments.pin} now at {x} {y}")

elif arguments.change == "move-pin-to":
    number, match = pin_place(arguments.pin)
    set_place(number, match, dbu(arguments.x), match[3])
    print(f"pins_spoil: {arguments.pin} now at {dbu(arguments.x)} {match[3]}")

elif arguments.change == "swap-pins":
    first_number, first = pin_place(arguments.first)
    second_number, second = pin_place(arguments.second)
    set_place(first_number, first, second[2], second[3])
    set_place(second_number, second, first[2], first[3])
    print(f"pins_spoil: {arguments.first} and {arguments.second} swapped")

elif arguments.change == "pin-layer":
    number, _ = pin_place(arguments.pin)
    layer = re.compile(r"\+ LAYER (\S+) ")
    while number > 0 and not layer.search(lines[number]):
        number -= 1
    old = layer.search(lines[number])[1]
    lines[number] = lines[number].replace(f"+ LAYER {old} ", f"+ LAYER {arguments.layer} ")
    print(f"pins_spoil: {arguments.pin} from {old} to {arguments.layer}")

elif arguments.change == "remove-pin":
    start = next((number for number, line in enumerate(lines) if line.split()[:2] == ["-", arguments.pin]), None)
    if start is None:
        fail(f"no pin {arguments.pin} in {arguments.good}")
    end = next(number for number in range(start, len(lines)) if lines[number].rstrip().endswith(";"))
    del lines[start:end + 1]
    count = next(number for number, line in enumerate(lines) if line.startswith("PINS "))
    lines[count] = f"PINS {int(lines[count].split()[1]) - 1} ;\n"
    print(f"pins_spoil: {arguments.pin} removed")

elif arguments.change == "grow-die":
    number = next(number for number, line in enumerate(lines) if line.startswith("DIEAREA"))
    die = [int(value) for value in re.findall(r"-?\d+", lines[number])]
    lines[number] = f"DIEAREA ( {die[0]} {die[1]} ) ( {die[2] + dbu(arguments.dx)} {die[3]} ) ;\n"
    print(f"pins_spoil: {lines[number].strip()}")

elif arguments.change in ("move-strap", "shorten-strap"):
    number, match = strap(arguments.net, arguments.layer, arguments.index)
    x0, y0, x1, y1 = match[2], match[3], match[5], match[6]
    x1 = x0 if x1 == "*" else x1
    y1 = y0 if y1 == "*" else y1
    x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
    delta = dbu(arguments.delta)
    horizontal = y0 == y1
    if arguments.change == "move-strap" and horizontal:
        y0, y1 = y0 + delta, y1 + delta
    elif arguments.change == "move-strap":
        x0, x1 = x0 + delta, x1 + delta
    elif horizontal:
        x1 -= delta
    else:
        y1 -= delta
    lines[number] = lines[number][:match.start()] + f"{match[1]}{x0} {y0}{match[4]}{x1} {y1}{match[7]}" \
        + lines[number][match.end():]
    print(f"pins_spoil: {arguments.net} {arguments.layer} wire now {lines[number].strip()}")

elif arguments.change == "truncate":
    lines = lines[:int(len(lines) * arguments.fraction)]
    print(f"pins_spoil: {len(lines)} lines kept")

with open(arguments.out, "w") as target:
    target.writelines(lines)
