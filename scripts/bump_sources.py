#!/usr/bin/env python3
"""Print the top's bump feed points for the [power] table of signoff/evr_top.toml."""
import sys

# BUMP GRID
# Each rail has a bump every 50 um in both directions, VSS halfway between the VDD bumps. A bump
# is a 16 um pad over an M9 strap of its rail, fed at three points 6 um apart along that strap,
# and a pad must lie inside the die.
PITCH = 50.0
FIRST = {"VDD": (10.496, 29.28), "VSS": (31.496, 50.28)}
POINTS = (0.0, 6.0, 12.0)
PAD_REACH = 14.0


def rail(name, width, height):
    x0, y0 = FIRST[name]
    rows = []
    y = y0
    while y + PAD_REACH <= height:
        x = x0
        row = []
        while x + PAD_REACH / 2 <= width:
            row.extend('["M9", %.3f, %.2f]' % (x, y + step) for step in POINTS)
            x += PITCH
        rows.append(row)
        y += PITCH
    return rows


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: bump_sources.py DIE_WIDTH_UM DIE_HEIGHT_UM")
    width, height = float(sys.argv[1]), float(sys.argv[2])
    print("# Written by scripts/bump_sources.py %s %s." % (sys.argv[1], sys.argv[2]))
    for name in ("VDD", "VSS"):
        print("sources.%s = [" % name)
        for row in rail(name, width, height):
            for start in range(0, len(row), 3):
                print("  " + ", ".join(row[start:start + 3]) + ",")
        print("]")


main()
