"""Design file of a level of the 1,200 MHz grade, made from the base grade's.

usage: design.py BASE_DESIGN GRADE_DESIGN PERIOD_NS FLOW_CONFIG
The core clock takes the grade's period, every bench run is told it by
+period_ns, and the flow entry names the grade's configuration.
"""
import json
import sys

source, target, period, config = sys.argv[1:]
design = json.load(open(source))

clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(clocks) != 1:
    sys.exit(f"{source}: no single clk entry among its clocks")
clocks[0]["period_ns"] = float(period)
clocks[0]["target_ns"] = float(period)

bench = design["bench"]
if any("period_ns" in words for words in bench["plusargs"]):
    sys.exit(f"{source}: a bench run already sets its period")
bench["plusargs"] = [f"{words} +period_ns={period}" for words in bench["plusargs"]]

design["flow"]["config"] = config

with open(target, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
