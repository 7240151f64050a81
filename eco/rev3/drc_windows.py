#!/usr/bin/env python3
"""Which sign-off drc runs judged the windows that revision 3's new cells and rerouted nets touch.

usage: python3 eco/rev3/drc_windows.py build/rev3/results/final.def build/rev3/rerouted_nets.txt RUN [RUN ...]
(RUN is a sign-off folder such as build/exp/drc_rev3_seed1)

Revision 2's window script (eco/rev2/drc_windows.py), carried over: its LEF, wire and run readers
and its derivation of the window grid from the runs' cuts are used as they are. The new cells
here are every spare (spare_*) and every cell of the revision field (eco_rev3_*), read from the
DEF's components in one pass. For each window that a new cell or a rerouted wire touches, the
listing names the runs that judged it; the windows that no run judged are named at the end, and
the script then exits 1.
"""

import argparse
import glob
import importlib.util
import re
import sys
from pathlib import Path

import klayout.db as db

spec = importlib.util.spec_from_file_location("rev2_windows", Path(__file__).parent.parent / "rev2" / "drc_windows.py")
rev2 = importlib.util.module_from_spec(spec)
spec.loader.exec_module(rev2)
InputError = rev2.InputError

NEW_CELL = re.compile(r"^(spare_|eco_rev3_)")


def new_cells(path):
    """Names of the new cells among the DEF's placed components."""
    text = rev2.read_text(path)
    section = text[text.find("\nCOMPONENTS "):text.find("\nEND COMPONENTS")]
    names = [match.group(1) for match in re.finditer(r"^\s*- (\S+) \S+ \+ (?:PLACED|FIXED)", section, re.M)
             if NEW_CELL.match(match.group(1))]
    if not names:
        raise InputError(f"{path} has no placed spare_* or eco_rev3_* cell")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="layout, such as build/rev3/results/final.def")
    parser.add_argument("nets_file", help="rerouted nets, one per line")
    parser.add_argument("runs", nargs="+", type=Path, help="sign-off folders of drc runs")
    parser.add_argument("--lef", nargs="+", help=f"LEF files (default {rev2.LEF_FILES})")
    arguments = parser.parse_args()

    try:
        lef_files = arguments.lef or sorted(glob.glob(rev2.LEF_FILES))
        if not lef_files:
            raise InputError(f"no LEF file matches {rev2.LEF_FILES}")
        nets = [line.strip() for line in rev2.read_text(arguments.nets_file).splitlines() if line.strip()]
        if not nets:
            raise InputError(f"{arguments.nets_file} names no net")
        cells = new_cells(arguments.def_file)
        die, shapes = rev2.read_def(arguments.def_file, cells, nets, *rev2.read_lef(lef_files))
        runs = {str(folder): rev2.read_run(folder) for folder in arguments.runs}
        columns = rev2.derive_split(runs.values(), die.width(), 0)
        rows = rev2.derive_split(runs.values(), die.height(), 1)
        for folder, run in runs.items():
            if run["die_windows"] != columns * rows:
                raise InputError(f"{folder} reports {run['die_windows']} windows on the die, the cuts give {columns} by {rows}")
    except InputError as error:
        print(f"drc_windows: FAIL {error}", file=sys.stderr)
        return 1

    pitch_x, pitch_y = die.width() / columns, die.height() / rows
    judged = {folder: {(int(c.x // pitch_x), int(c.y // pitch_y)) for _, c, _ in run["windows"]} for folder, run in runs.items()}
    new_set = set(cells)
    touched = {}
    for name, boxes in shapes.items():
        for box in boxes:
            for i in range(int(box.left // pitch_x), int(box.right // pitch_x) + 1):
                for j in range(int(box.bottom // pitch_y), int(box.top // pitch_y) + 1):
                    touched.setdefault((i, j), set()).add(name)

    print(f"window grid: {columns} by {rows} squares of {pitch_x:.3f} by {pitch_y:.3f} um, from the cuts of {len(runs)} runs;"
          f" {len(cells)} new cells, {len(nets)} rerouted nets")
    missing = []
    for (i, j), names in sorted(touched.items()):
        by = [folder for folder in runs if (i, j) in judged[folder]]
        missing += [] if by else [(i, j)]
        cells_here = sorted(name for name in names if name in new_set)
        nets_here = len(names) - len(cells_here)
        print(f"window {i},{j} x {i * pitch_x:.3f} to {(i + 1) * pitch_x:.3f} y {j * pitch_y:.3f} to {(j + 1) * pitch_y:.3f}:"
              f" {len(cells_here)} new cells, {nets_here} rerouted nets; judged by {', '.join(by) or 'no run'}")
    if missing:
        print(f"drc_windows: FAIL {len(missing)} of {len(touched)} ECO windows judged by no run: "
              + " ".join(f"{i},{j}" for i, j in missing), file=sys.stderr)
        return 1
    print(f"drc_windows: every one of the {len(touched)} ECO windows was judged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
