"""Windows of the die that an ECO touched: its new, changed or removed cells,
its fill where it differs, and every net whose wiring differs between the
start and the final DEF.

usage: eco_windows.py DIE_W DIE_H START.def FINAL.def [RUN_DIR ...]
Prints the touched windows as column,row on the sign-off command's grid (as
drc_windows.py), and, given drc run folders, which of them those runs drew.
"""
import math
import re
import sys

WINDOW_UM = 10.0
FILL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def read(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    cells = {}
    section = re.search(r"^COMPONENTS \d+ ;$(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+).*?\( (-?\d+) (-?\d+) \)", section, re.M):
        cells[name] = (master, int(x) / units, int(y) / units)
    nets = {}
    section = re.search(r"^NETS \d+ ;$(.*?)^END NETS", text, re.M | re.S).group(1)
    for statement in section.split(" ;\n"):
        head = re.match(r"\s*- (\S+)", statement)
        if not head:
            continue
        routed = statement.split("+ ROUTED", 1)
        wiring = routed[1] if len(routed) > 1 else ""
        segments = {" ".join(part.split()) for part in re.split(r"\bNEW\b", wiring) if part.strip()}
        nets[head.group(1)] = segments
    return cells, nets, units


def points(segment, units):
    """The coordinates of a wiring segment in um, with * for a repeated one."""
    found, last = [], [0, 0]
    for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment):
        last = [last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)]
        found.append((last[0] / units, last[1] / units))
    return found


def main():
    die_w, die_h = float(sys.argv[1]), float(sys.argv[2])
    columns, rows = math.ceil(die_w / WINDOW_UM), math.ceil(die_h / WINDOW_UM)
    width, height = die_w / columns, die_h / rows
    start_cells, start_nets, units = read(sys.argv[3])
    final_cells, final_nets, _ = read(sys.argv[4])

    def window(x, y):
        return min(columns - 1, max(0, int(x // width))), min(rows - 1, max(0, int(y // height)))

    # Fill cells are named anew when they are placed again, so they are
    # compared by master and place.
    touched = {}
    for name, (master, x, y) in final_cells.items():
        if not FILL.match(master) and start_cells.get(name) != (master, x, y):
            touched.setdefault(window(x, y), set()).add(f"cell {name}")
    for name, (master, x, y) in start_cells.items():
        if not FILL.match(master) and name not in final_cells:
            touched.setdefault(window(x, y), set()).add(f"cell {name} (removed)")
    start_fill = {place for place in start_cells.values() if FILL.match(place[0])}
    final_fill = {place for place in final_cells.values() if FILL.match(place[0])}
    for master, x, y in start_fill ^ final_fill:
        touched.setdefault(window(x, y), set()).add(f"fill {master} at {x:g} {y:g}")
    changed = [net for net in start_nets.keys() | final_nets.keys() if start_nets.get(net) != final_nets.get(net)]
    for net in changed:
        before, after = start_nets.get(net, set()), final_nets.get(net, set())
        for segment in before ^ after:
            for x, y in points(segment, units):
                touched.setdefault(window(x, y), set()).add(f"net {net}")
    print(f"{len(changed)} nets with changed wiring, {len(touched)} windows touched")
    for (column, row), what in sorted(touched.items()):
        print(f"{column},{row}: {len(what)} objects, for example {sorted(what)[0]}")

    if len(sys.argv) > 5:
        sys.path.insert(0, __file__.rsplit("/", 1)[0])
        import glob
        import drc_windows
        drawn = set()
        for run in sys.argv[5:]:
            for clip in glob.glob(f"{run}/drc/window*.gds"):
                drawn.add(drc_windows.window_of(clip, width, height))
        missed = sorted(set(touched) - drawn)
        print(f"drawn: {len(set(touched) & drawn)} of {len(touched)} touched windows")
        print("not drawn:", " ".join(f"{c},{r}" for c, r in missed) if missed else "none")


if __name__ == "__main__":
    main()
