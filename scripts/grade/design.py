"""Design file of a level of the 1,200 MHz grade, made from the base grade's.

usage: design.py BASE_DESIGN GRADE_DESIGN PERIOD_NS FLOW_CONFIG
The core clock takes the grade's period, every bench run is told it by
+period_ns unless it already names that period, and the flow entry names the
grade's configuration.
"""
import json
import re
import sys

source, target, period, config = sys.argv[1:]
design = json.load(open(source))

clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(clocks) != 1:
    sys.exit(f"{source}: no single clk entry among its clocks")
clocks[0]["period_ns"] = float(period)
clocks[0]["target_ns"] = float(period)

bench = design["bench"]
runs = []
for words in bench["plusargs"]:
    named = re.findall(r"\+period_ns=(\S+)", words)
    if not named:
        runs.append(f"{words} +period_ns={period}")
    elif named == [period] or [float(value) for value in named] == [float(period)]:
        runs.append(words)
    else:
        sys.exit(f"{source}: a bench run sets another period: {words}")
bench["plusargs"] = runs

design["flow"]["config"] = config

with open(target, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
