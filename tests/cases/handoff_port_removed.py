"""Liberty copy of the block without its crossing_strobe pin, as if the timing view had lost a port."""

import re
import sys

good, bad = sys.argv[1:3]
with open(good) as file:
    text = file.read()

start = re.search(r'^\s*pin\("?crossing_strobe"?\) \{\n', text, re.M)
if not start:
    sys.exit(f"handoff_port_removed: no pin crossing_strobe in {good}")
depth = 1
end = start.end()
while depth > 0 and end < len(text):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    end += 1
if depth != 0:
    sys.exit(f"handoff_port_removed: the group of crossing_strobe does not close in {good}")
while end < len(text) and text[end - 1] != "\n":
    end += 1

with open(bad, "w") as file:
    file.write(text[: start.start()] + text[end:])
print(f"handoff_port_removed: {bad} lacks the pin crossing_strobe")
