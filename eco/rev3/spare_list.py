#!/usr/bin/env python3
"""Listing of revision 3's spare cells from its final DEF, for the fixes that later take them.

usage: spare_list.py FINAL.def OUT.txt

One line for each spare: instance, island, kind, master, lower-left corner and orientation, and
the window of sign-off's drc grid (33 by 14 on this die) that holds it. A later metal-only fix
takes a spare by disconnecting its inputs from the island's tie net spare_<island>_tie_lo.
"""
import re
import sys

COLUMNS, ROWS = 33, 14


def main():
    def_file, out_file = sys.argv[1:3]
    text = open(def_file).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        print(f"spare_list: FAIL {def_file} has no UNITS or DIEAREA line", file=sys.stderr)
        return 1
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
    pitch_x, pitch_y = (x1 - x0) / COLUMNS, (y1 - y0) / ROWS
    rows = []
    pattern = re.compile(r"^\s*- (spare_([a-z]\d+)_([a-z0-9]+?)(?:_(\d+))?) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", re.M)
    for match in pattern.finditer(text):
        name, island, kind, _, master, x, y, orient = match.groups()
        x, y = int(x) / scale, int(y) / scale
        window = f"{int((x - x0) // pitch_x)},{int((y - y0) // pitch_y)}"
        rows.append((island, name, kind, master, x, y, orient, window))
    if not rows:
        print(f"spare_list: FAIL {def_file} holds no placed spare_* cell", file=sys.stderr)
        return 1
    rows.sort()
    with open(out_file, "w") as out:
        out.write(f"# spare cells of {def_file}, written by eco/rev3/spare_list.py\n")
        out.write("# instance island kind master x_um y_um orientation drc_window\n")
        for island, name, kind, master, x, y, orient, window in rows:
            out.write(f"{name} {island} {kind} {master} {x:.3f} {y:.3f} {orient} {window}\n")
    islands = len({row[0] for row in rows})
    print(f"spare_list: {len(rows)} spare and tie cells in {islands} islands written to {out_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
