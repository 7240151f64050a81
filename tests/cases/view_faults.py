#!/usr/bin/env python3
"""Copies of the hand-off views with one fault each, for the view check's self-test."""

import re
import sys
from pathlib import Path

SCALE = 1.1


def fail(message):
    raise SystemExit(f"view_faults: {message}")


def pin_block(text, name):
    """The span of one pin's group in a LEF or Liberty text."""
    match = re.search(r'^( *)(PIN ' + re.escape(name) + r'\n|pin\("' + re.escape(name) + r'"\) \{\n)', text, re.M)
    if match is None:
        fail(f"no pin {name}")
    indent = match.group(1)
    end = re.compile(r"^" + indent + (r"END " + re.escape(name) + r"\n" if match.group(2).startswith("PIN") else r"\}\n"), re.M)
    closing = end.search(text, match.end())
    if closing is None:
        fail(f"pin {name} has no end")
    return match.start(), closing.end()


def scaled_model(text):
    """st_valid's clock-to-output delays scaled by SCALE."""
    start, end = pin_block(text, "st_valid")
    block = text[start:end]

    def scale(match):
        values = ",".join(f"{float(value) * SCALE:.5f}" for value in match.group(2).split(","))
        return f'{match.group(1)}values("{values}");'

    changed, count = re.subn(r'(cell_(?:rise|fall)\(\w+\) \{\s*index_1\("[^"]*"\);\s*)values\("([^"]*)"\);',
                             scale, block)
    if count != 2:
        fail(f"st_valid has {count} delay tables, not 2")
    return text[:start] + changed + text[end:]


def rectangle(text, name):
    start, end = pin_block(text, name)
    match = re.search(r"RECT +([\d.]+) +([\d.]+) +([\d.]+) +([\d.]+) *;", text[start:end])
    if match is None:
        fail(f"pin {name} has no rectangle")
    return start + match.start(), start + match.end(), [float(value) for value in match.groups()]


def moved_pin(text):
    """st_valid taken from the east edge to the same height on the west edge."""
    start, end, (x0, y0, x1, y1) = rectangle(text, "st_valid")
    return text[:start] + f"RECT 0 {y0} {x1 - x0} {y1} ;" + text[end:]


def swapped_pins(text):
    """op_tag[0] and op_tag[1] exchanged."""
    first = rectangle(text, "op_tag[0]")
    second = rectangle(text, "op_tag[1]")
    (low, high) = sorted([first, second])
    return (text[:low[0]] + text[high[0]:high[1]] + text[low[1]:high[0]]
            + text[low[0]:low[1]] + text[high[1]:])


def covered_pins(text):
    """An obstruction on M5 over the whole outline, as write_abstract_lef gives it."""
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
    if size is None or "\n  OBS\n" not in text:
        fail("the abstract has no SIZE or no obstructions")
    return text.replace("\n  OBS\n", f"\n  OBS\n    LAYER M5 ;\n      RECT 0 0 {size.group(1)} {size.group(2)} ;\n", 1)


def cut_report(text):
    """The flat report without the sections of cpl_ready."""
    kept = []
    skipping = False
    for line in text.splitlines():
        if line.startswith("section "):
            skipping = line.split()[2] == "cpl_ready"
        elif line == "end":
            skipping = False
        if not skipping:
            kept.append(line)
    if len(kept) == len(text.splitlines()):
        fail("the flat report has no section of cpl_ready")
    return "\n".join(kept) + "\n"


def main(views, flat, faults):
    views, faults = Path(views), Path(faults)
    faults.mkdir(parents=True, exist_ok=True)
    model = (views / "xmv_SS.lib").read_text()
    abstract = (views / "xmv.lef").read_text()
    (faults / "xmv_SS_scaled.lib").write_text(scaled_model(model))
    (faults / "xmv_moved.lef").write_text(moved_pin(abstract))
    (faults / "xmv_swapped.lef").write_text(swapped_pins(abstract))
    (faults / "xmv_covered.lef").write_text(covered_pins(abstract))
    (faults / "flat_SS_cut.rpt").write_text(cut_report(Path(flat).read_text()))
    for name in ("missing.lib", "missing.spef"):
        (faults / name).unlink(missing_ok=True)
    print(f"view_faults: st_valid's delays scaled by {SCALE}, st_valid moved to the west edge, op_tag[0] and "
          f"op_tag[1] swapped, M5 obstructed over the pins, cpl_ready cut from the flat report")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit("usage: view_faults.py VIEWS FLAT_REPORT FAULTS")
    main(*sys.argv[1:])
