"""Spoiled copies of a level's final DEF, each with one change that the pin check must name."""

import argparse
import os
import re

parser = argparse.ArgumentParser()
parser.add_argument("good")
parser.add_argument("out")
parser.add_argument("--moved-pin", required=True)
parser.add_argument("--layer-pin", required=True)
parser.add_argument("--removed-pin", required=True)
parser.add_argument("--strap-net", required=True)
parser.add_argument("--strap-layer", required=True)
arguments = parser.parse_args()

with open(arguments.good) as source:
    lines = source.readlines()


def write(name, text):
    with open(os.path.join(arguments.out, f"{name}.def"), "w") as target:
        target.writelines(text)


def pin_span(name):
    """First and last line of a pin's statement."""
    start = next(number for number, line in enumerate(lines) if line.split()[:2] == ["-", name])
    end = next(number for number in range(start, len(lines)) if lines[number].rstrip().endswith(";"))
    return start, end


# Track pitch by layer and axis, and the die corners
tracks = {}
for line in lines:
    match = re.match(r"TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER (\S+)", line)
    if match:
        tracks[match[3], match[1]] = int(match[2])
    if line.startswith("COMPONENTS"):
        break
die_line = next(number for number, line in enumerate(lines) if line.startswith("DIEAREA"))
die = [int(value) for value in re.findall(r"-?\d+", lines[die_line])]

# Pin moved by one track along its edge
spoiled = list(lines)
start, end = pin_span(arguments.moved_pin)
layer = re.search(r"\+ LAYER (\S+)", "".join(lines[start:end + 1]))[1]
place = re.compile(r"(\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \).*)")
number = next(number for number in range(start, end + 1) if place.search(lines[number]))
match = place.search(lines[number])
x, y = int(match[2]), int(match[3])
if min(x - die[0], die[2] - x) < min(y - die[1], die[3] - y):
    y += tracks[layer, "Y"]
else:
    x += tracks[layer, "X"]
spoiled[number] = lines[number][:match.start()] + f"{match[1]}{x} {y}{match[4]}\n"
write("pin_moved", spoiled)
print(f"pins_spoil: pin_moved, {arguments.moved_pin} now at {x} {y}")

# Die area grown by one track of Metal1 to the east
spoiled = list(lines)
spoiled[die_line] = f"DIEAREA ( {die[0]} {die[1]} ) ( {die[2] + tracks['Metal1', 'X']} {die[3]} ) ;\n"
write("die_grown", spoiled)
print(f"pins_spoil: die_grown, {spoiled[die_line].strip()}")

# One strap moved by one track across its length
spoiled = list(lines)
section = next(number for number, line in enumerate(lines) if line.startswith("SPECIALNETS"))
net = next(number for number in range(section, len(lines)) if lines[number].split()[:2] == ["-", arguments.strap_net])
strap = re.compile(rf"(\b{arguments.strap_layer} \d+ .*?\( )(-?\d+) (-?\d+) (\) \( )(-?\d+|\*) (-?\d+|\*)( \).*)")
number = next(number for number in range(net, len(lines)) if strap.search(lines[number]))
match = strap.search(lines[number])
values = list(match.groups())
if values[2] == values[5] or values[5] == "*":
    across, step = (2, 5), tracks[arguments.strap_layer, "Y"]
else:
    across, step = (1, 4), tracks[arguments.strap_layer, "X"]
for index in across:
    if values[index] != "*":
        values[index] = str(int(values[index]) + step)
spoiled[number] = lines[number][:match.start()] + f"{values[0]}{values[1]} {values[2]} {values[3]}{values[4]} {values[5]}{values[6]}\n"
write("strap_moved", spoiled)
print(f"pins_spoil: strap_moved, {arguments.strap_net} now {spoiled[number].strip()}")

# Pin on another layer of the same direction
spoiled = list(lines)
start, end = pin_span(arguments.layer_pin)
other = {"Metal2": "Metal4", "Metal3": "Metal5", "Metal4": "Metal2", "Metal5": "Metal3"}
number = next(number for number in range(start, end + 1) if "+ LAYER " in lines[number])
layer = lines[number].split("+ LAYER ")[1].split()[0]
spoiled[number] = lines[number].replace(f"+ LAYER {layer} ", f"+ LAYER {other[layer]} ")
write("layer_changed", spoiled)
print(f"pins_spoil: layer_changed, {arguments.layer_pin} from {layer} to {other[layer]}")

# Pin removed, with the count of pins lowered to match
start, end = pin_span(arguments.removed_pin)
spoiled = lines[:start] + lines[end + 1:]
count = next(number for number, line in enumerate(spoiled) if line.startswith("PINS "))
spoiled[count] = f"PINS {int(spoiled[count].split()[1]) - 1} ;\n"
write("pin_removed", spoiled)
print(f"pins_spoil: pin_removed, {arguments.removed_pin}")

# DEF cut short at an eighth of its lines
with open(os.path.join(arguments.out, "def_truncated.def"), "w") as target:
    target.writelines(lines[:len(lines) // 8])
print("pins_spoil: def_truncated written")
