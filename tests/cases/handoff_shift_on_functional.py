"""Partition views whose shift-mode Liberty files are the functional ones, renamed."""

import os
import re
import shutil
import sys

views, out = sys.argv[1:3]
os.makedirs(out, exist_ok=True)
shutil.copy(os.path.join(views, "tcs_partition.lef"), out)

for corner in ("slow", "fast"):
    with open(os.path.join(views, f"tcs_partition_{corner}.lib")) as file:
        text = file.read()
    text, count = re.subn(rf"^library\s*\(\s*tcs_partition_{corner}\s*\)", f"library (tcs_partition_shift_{corner})", text, flags=re.M)
    if count != 1:
        sys.exit(f"handoff_shift_on_functional: no library tcs_partition_{corner} in {views}")
    with open(os.path.join(out, f"tcs_partition_shift_{corner}.lib"), "w") as file:
        file.write(text)
print(f"handoff_shift_on_functional: {out} holds the functional partition views as shift-mode views")
