#!/usr/bin/env python3
"""Write the top's IR-drop feed points for signoff/sfu_top.toml.

The SM grid lands on the block's M9 straps at its bumps. Each rail gets one
feed point every PITCH um in x, in rows PITCH um apart, the two rails offset
by half a pitch in x. Each point is moved onto the nearest M9 strap of its
net in the final DEF, and the run fails if none is within half a strap pitch.
"""
import re
import sys

PITCH = 50.0
LAYER = "M9"


def straps(def_path):
    units = None
    net = None
    found = {}
    in_special = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                header = re.match(r"\s*- (\S+)", line)
                if header:
                    net = header.group(1)
                wire = re.search(r"\b%s (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)" % LAYER, line)
                if wire and net:
                    x0, y0, x1, y1 = (int(value) for value in wire.groups()[1:])
                    if x0 == x1:
                        found.setdefault(net, []).append((x0, min(y0, y1), max(y0, y1)))
    if units is None:
        sys.exit("feed points: no UNITS line in %s" % def_path)
    return units, found


def die(def_path):
    with open(def_path) as handle:
        for line in handle:
            area = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if area:
                return [int(value) for value in area.groups()]
    sys.exit("feed points: no DIEAREA in %s" % def_path)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: feed_points.py FINAL_DEF")
    def_path = sys.argv[1]
    units, found = straps(def_path)
    x_min, y_min, x_max, y_max = (value / units for value in die(def_path))
    lines = []
    for offset, net in ((0.5, "VDD"), (1.0, "VSS")):
        if net not in found:
            sys.exit("feed points: no vertical %s strap of %s" % (LAYER, net))
        columns = sorted(found[net])
        spacing = min(b[0] - a[0] for a, b in zip(columns, columns[1:])) / units
        points = []
        x = x_min + offset * PITCH
        while x < x_max:
            y = y_min + PITCH / 2
            while y < y_max:
                column = min(columns, key=lambda strap: abs(strap[0] / units - x))
                if abs(column[0] / units - x) > spacing / 2 or not column[1] / units <= y <= column[2] / units:
                    sys.exit("feed points: no %s strap near (%.2f, %.2f)" % (net, x, y))
                points.append('["%s", %.3f, %.3f]' % (LAYER, column[0] / units, y))
                y += PITCH
            x += PITCH
        lines.append("sources.%s = [" % net)
        for index in range(0, len(points), 4):
            lines.append("  " + ", ".join(points[index:index + 4]) + ",")
        lines.append("]")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
