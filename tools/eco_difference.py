#!/usr/bin/env python3
"""usage: eco_difference.py WORK_DIR REGISTER...

Lists the registers whose next state differs between the base's synthesis
and the patched RTL, from the equivalence run in WORK_DIR, and fails unless
they are exactly the REGISTERs named."""

import json
import re
import sys

folder, expected = sys.argv[1], set(sys.argv[2:])
report = json.load(open(f"{folder}/report.json"))
diagnosis = report.get("diagnosis") or {}
if report.get("verdict") != "NOT-EQUIVALENT" or "failing" not in diagnosis:
    sys.exit(f"error: {folder} holds no difference: verdict {report.get('verdict')}")
if diagnosis.get("undecided"):
    sys.exit(f"error: {diagnosis['undecided']} points are undecided")
found = set()
for point in diagnosis["failing"]:
    name = re.sub(r"(\$_[A-Z0-9_]+)?:\w+$", "", point.get("candidate", ""))
    found.add(name)
    print(f"{name}\t{point.get('golden')}")
print(f"{len(found)} registers differ, {diagnosis.get('failing_found')} points found")
if found != expected:
    print("only in the netlist difference: " + " ".join(sorted(found - expected)))
    print("expected but not found: " + " ".join(sorted(expected - found)))
    sys.exit(1)
