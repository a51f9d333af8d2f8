"""Abstract copy whose core_clk pin sits 1 um lower and whose VSS pin has lost its TopMetal2 straps."""

import re
import sys

good, bad = sys.argv[1:3]
with open(good) as file:
    text = file.read()


def pin(name):
    match = re.search(rf"^  PIN {name}\n.*?^  END {name}\n", text, re.S | re.M)
    if not match:
        sys.exit(f"handoff_lef_broken: no pin {name} in {good}")
    return match


def lowered(match):
    x1, y1, x2, y2 = map(float, match.groups())
    return f"RECT  {x1:g} {y1 - 1:g} {x2:g} {y2 - 1:g} ;"


clock = pin("core_clk")
moved = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", lowered, clock[0])
text = text[: clock.start()] + moved + text[clock.end() :]

ground = pin("VSS")
stripped, count = re.subn(r"      LAYER TopMetal2 ;\n(        RECT [^\n]*\n)*", "", ground[0])
if count == 0:
    sys.exit(f"handoff_lef_broken: VSS has no TopMetal2 shapes in {good}")
text = text[: ground.start()] + stripped + text[ground.end() :]

with open(bad, "w") as file:
    file.write(text)
print(f"handoff_lef_broken: {bad} has core_clk 1 um lower and VSS without TopMetal2")
