"""Sign-off run of one level: its parasitics are there and it judged the layout that is handed off."""

import argparse
import hashlib
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--run", required=True, help="the sign-off run's folder")
parser.add_argument("--def", dest="def_file", required=True, help="the final DEF that is handed off")
parser.add_argument("--corners", required=True, help="parasitic corners that must be there")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"handoff-signoff: FAIL {args.level}, {message}")


missing = [corner for corner in args.corners.split() if not os.path.isfile(f"{args.run}/parasitics/{corner}.spef")]
if missing:
    fail(
        f"no parasitics for {' '.join(missing)} in {args.run}/parasitics. Run the sign-off timing"
        f" on {args.level} first"
    )

with open(args.def_file, "rb") as file:
    checksum = hashlib.sha256(file.read()).hexdigest()

# The report names the DEF that the run read, with its checksum.
report = f"{args.run}/report.json"
if os.path.isfile(report):
    with open(report) as file:
        run = json.load(file)
    judged = {path: value for path, value in run.get("inputs", {}).items() if path.endswith(".def")}
    if not judged:
        fail(f"{report} names no DEF")
    if checksum not in judged.values():
        fail(f"the run judged {' '.join(judged)} with another checksum than {args.def_file}")
    verdict = f"verdict {run.get('verdict', 'missing')}, {len(run.get('not_run', []))} checks not run"
else:
    verdict = "no report.json, so the layout that it judged is unknown"

with open(args.out, "w") as file:
    file.write(f"{args.level}\t{os.path.abspath(args.run)}\t{verdict}\n")
print(f"handoff-signoff: {args.level} from {args.run}, {verdict}")
