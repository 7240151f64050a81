#!/usr/bin/env python3
"""Print the [power] sources of signoff/xmv.toml: the points where the chip's feed straps above
M9 cross the block's M9 straps of their own rail."""

DIE_WIDTH = 328.914
DIE_HEIGHT = 132.840
STRAP_PITCH = 7.2
# centres of the first M9 strap of each rail, from the die's west edge (flow/pdn.tcl)
FIRST_STRAP = {"VSS": 6.08, "VDD": 9.68}
# chip feed straps of each rail, 44 um apart, the two rails alternating every 22 um
FEED_PITCH = 44.0
FIRST_FEED = {"VDD": 11.0, "VSS": 33.0}


def points(rail):
    rows = []
    y = FIRST_FEED[rail]
    while y < DIE_HEIGHT:
        x = FIRST_STRAP[rail]
        row = []
        while x < DIE_WIDTH:
            row.append(f'["M9", {x:.2f}, {y:.1f}]')
            x += STRAP_PITCH
        rows.append(row)
        y += FEED_PITCH
    return rows


def main():
    for rail in ("VDD", "VSS"):
        print(f"sources.{rail} = [")
        for row in points(rail):
            for start in range(0, len(row), 9):
                print("    " + ", ".join(row[start:start + 9]) + ",")
        print("]")


if __name__ == "__main__":
    main()
