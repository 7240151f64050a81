#!/usr/bin/env python3
"""Signal wires of a routed DEF near which the revision 3 ECO keeps its islands, as x intervals
on the line of each wire, for the island search (eco/rev3/islands.tcl).

usage: route_map.py START.def OUT.txt

A spare placed under an M2 wire of another net needs pin access through it, and the router then
moves that net as a neighbour. The search keeps islands off the sites that such wires cross
where it can ("m2" lines). Clock nets, which carry a non-default rule, are kept further off on
M2 and M3 in any case ("clock" lines, widened by 0.3 um): the ECO puts their wires back as they
were after its route, so a new wire may not need their place. Each output line is
"KIND y x_low x_high" in database units.
"""
import re
import sys

POINT = re.compile(r"(?:ROUTED|NEW) (M[23])(?: TAPER| TAPERRULE \S+| MASK \d+)* \( (-?\d+) (-?\d+)(?: \d+)? \)(?: \( (\S+) (\S+)(?: \d+)? \))?")
MARGIN = 300


def main():
    def_file, out_file = sys.argv[1:3]
    inside, count, clock, ended = False, 0, False, False
    with open(def_file) as text, open(out_file, "w") as out:
        out.write(f"# wires of {def_file} near which islands stay, written by eco/rev3/route_map.py\n")
        for line in text:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                ended = True
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                clock = False
            if "NONDEFAULTRULE" in line:
                clock = True
            if " M2 " not in line and " M3 " not in line:
                continue
            match = POINT.search(line)
            if not match:
                if re.search(r"(?:ROUTED|NEW) M[23]\b", line):
                    sys.exit(f"route_map: FAIL cannot read the wire {stripped!r}")
                continue
            layer, x1, y1, x2, y2 = match.groups()
            if layer == "M3" and not clock:
                continue
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 in (None, "*") else int(x2)
            y2 = y1 if y2 in (None, "*") else int(y2)
            margin = MARGIN if clock else 36
            kind = "clock" if clock else "m2"
            low, high = sorted((y1, y2))
            lines = range(low - (MARGIN if clock else 0), high + (MARGIN if clock else 0) + 1, 135)
            for y in lines:
                out.write(f"{kind} {y} {min(x1, x2) - margin} {max(x1, x2) + margin}\n")
            count += 1
    if not ended or count == 0:
        print(f"route_map: FAIL {def_file} has no complete NETS section with M2 wires", file=sys.stderr)
        return 1
    print(f"route_map: {count} wires of {def_file} written to {out_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
