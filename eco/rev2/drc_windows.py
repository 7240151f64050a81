#!/usr/bin/env python3
"""Which sign-off drc runs judged the windows that revision 2's new cells and rerouted nets touch.

usage: python3 eco/rev2/drc_windows.py build/rev2/results/final.def build/rev2/rerouted_nets.txt RUN [RUN ...]
(RUN is a sign-off folder such as build/exp/drc_rev2_seed1)
"""

import argparse
import glob
import json
import math
import re
import statistics
import sys
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

NEW_CELLS = ("eco_rev2_select", "eco_rev2_bit0", "eco_rev2_bit1")
LEF_FILES = "build/platform/asap7/lef/*.lef"
WINDOW_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


class InputError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path} ({error.strerror if isinstance(error, OSError) else error})") from None


# cell sizes, vias, wire widths
def read_lef(files):
    sizes, vias, widths = {}, {}, {}
    for path in files:
        block, name = None, None
        for line in read_text(path).splitlines():
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if block is None and words[0] in ("MACRO", "VIA", "LAYER", "VIARULE", "SITE", "NONDEFAULTRULE"):
                block, name = words[0], words[1]
                if block == "VIA":
                    vias[name] = db.DBox()
            elif block is None and words[0] in ("PROPERTYDEFINITIONS", "UNITS"):
                block, name = words[0], words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                block, name = None, None
            elif block == "MACRO" and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif block == "VIA" and words[0] == "RECT":
                vias[name] += db.DBox(*map(float, words[1:5]))
            elif block == "LAYER" and words[0] == "WIDTH" and len(words) == 2 and name not in widths:
                widths[name] = float(words[1])
    return sizes, vias, widths


# die, new cells, rerouted wires
def read_def(path, cells, nets, sizes, vias, widths):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise InputError(f"{path} has no UNITS or DIEAREA line")
    scale = float(units.group(1))
    die = db.DBox(*(int(value) / scale for value in die.groups()))

    for match in re.finditer(r"^\s*- (\S+) ", text[text.find("\nVIAS "):text.find("\nEND VIAS")], re.M):
        vias.setdefault(match.group(1), None)
    shapes = {}
    for name in cells:
        found = re.search(rf"^\s*- {re.escape(name)} (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M)
        if not found:
            raise InputError(f"{path} has no placed cell {name}")
        master, x, y, orient = found.groups()
        if master not in sizes:
            raise InputError(f"no LEF gives the size of {master} ({name})")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        shapes[name] = [db.DBox(int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height)]

    section = text[text.find("\nNETS "):text.find("\nEND NETS")]
    for name in nets:
        found = re.search(rf"^\s*- {re.escape(name)} .*?;\s*$", section, re.M | re.S)
        if not found or "+ ROUTED" not in found.group(0):
            raise InputError(f"net {name} has no routed wire in {path}")
        entry = found.group(0)
        if "NONDEFAULTRULE" in entry:
            raise InputError(f"net {name} in {path} has a non-default rule, whose widths this script does not read")
        boxes = []
        routing = entry[entry.find("+ ROUTED") + 8:]
        for statement in re.split(r"\bNEW\b", routing):
            words = statement.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            layer, words = words[0], words[1:]
            half = widths[layer] / 2 if layer in widths else None
            points, index = [], 0
            while index < len(words):
                word = words[index]
                if word == "(":
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    x = points[-1][0] if values[0] == "*" else int(values[0]) / scale
                    y = points[-1][1] if values[1] == "*" else int(values[1]) / scale
                    extension = int(values[2]) / scale if len(values) > 2 else half
                    points.append((x, y, extension))
                    index = close + 1
                elif word == "RECT":
                    close = words.index(")", index)
                    dx1, dy1, dx2, dy2 = (int(value) / scale for value in words[index + 2:close])
                    x, y, _ = points[-1]
                    boxes.append(db.DBox(x + dx1, y + dy1, x + dx2, y + dy2))
                    index = close + 1
                elif word in vias:
                    if vias[word] is None:
                        raise InputError(f"via {word} of net {name} is defined in the DEF, which this script does not read")
                    x, y, _ = points[-1]
                    boxes.append(vias[word].moved(x, y))
                    index += 1
                elif word in ("MASK", "TAPERRULE", "STYLE"):
                    index += 2
                elif word in ("VIRTUAL", "TAPER", ";", ")"):
                    index += 1
                elif word.startswith("+"):
                    break
                else:
                    raise InputError(f"cannot read {word!r} in the wires of net {name} in {path}")
            for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
                if half is None:
                    raise InputError(f"no LEF gives the width of layer {layer} (net {name})")
                # ends by their extension, sides by half the width
                if y1 == y2:
                    boxes.append(db.DBox(min(x1 - e1, x2 - e2), y1 - half, max(x1 + e1, x2 + e2), y1 + half))
                else:
                    boxes.append(db.DBox(x1 - half, min(y1 - e1, y2 - e2), x1 + half, max(y1 + e1, y2 + e2)))
        if not boxes:
            raise InputError(f"net {name} has no wire shape in {path}")
        shapes[name] = boxes
    return die, shapes


# window cuts and kept markers
def read_run(folder):
    drc = folder / "drc"
    cuts = sorted(drc.glob("window*.gds"), key=lambda path: int(path.stem[6:]))
    if not cuts:
        raise InputError(f"{drc} holds no window cut (window*.gds)")
    try:
        notes = json.loads(read_text(folder / "report.json"))["checks"]["drc"].get("notes", [])
    except (ValueError, KeyError, TypeError):
        raise InputError(f"{folder / 'report.json'} holds no drc check") from None
    counts = next((tuple(map(int, m.groups())) for note in notes if (m := WINDOW_NOTE.search(note))), None)
    if counts is None:
        raise InputError(f"{folder / 'report.json'} does not say on how many windows the deck ran")
    if counts[0] != len(cuts):
        raise InputError(f"{drc} holds {len(cuts)} window cuts, its report says {counts[0]}")

    kept = set()
    for number, line in enumerate(read_text(drc / "violations.txt").splitlines(), 1):
        try:
            fields = line.split()
            if len(fields) != 5:
                raise ValueError
            kept.add(tuple(round(float(value), 5) for value in fields[1:]))
        except ValueError:
            raise InputError(f"{drc / 'violations.txt'}:{number}: cannot parse {line!r}") from None

    windows = []
    for cut in cuts:
        layout = db.Layout()
        try:
            layout.read(str(cut))
        except RuntimeError as error:
            raise InputError(f"cannot read {cut} ({error})") from None
        # A cut holds whole shapes that touch its square or halo, and now and then a stray cell far
        # away, so the median of its small shapes shows where it lies.
        xs, ys, limit = [], [], round(0.5 / layout.dbu)
        for index in layout.layer_indexes():
            shapes = db.Region(layout.top_cell().begin_shapes_rec(index))
            shapes.merged_semantics = False
            for polygon in shapes.with_bbox_width(0, limit, False).with_bbox_height(0, limit, False).each():
                centre = polygon.bbox().center()
                xs.append(centre.x)
                ys.append(centre.y)
        if not xs:
            raise InputError(f"{cut} holds no shape")
        centre = db.DPoint(statistics.median(xs) * layout.dbu, statistics.median(ys) * layout.dbu)
        report = rdb.ReportDatabase()
        report_file = cut.with_suffix(".lyrdb")
        try:
            report.load(str(report_file))
        except RuntimeError as error:
            raise InputError(f"cannot read {report_file} ({error})") from None
        markers = []
        for item in report.each_item():
            for value in item.each_value():
                if value.is_box():
                    markers.append(value.box())
                elif value.is_edge_pair():
                    markers.append(value.edge_pair().bbox())
                elif value.is_polygon():
                    markers.append(value.polygon().bbox())
                elif value.is_edge():
                    markers.append(value.edge().bbox())
        windows.append((cut.stem, centre, markers))

    # cuts that hold each kept marker
    holders = {}
    for _, centre, markers in windows:
        for box in markers:
            key = tuple(round(value, 5) for value in (box.left, box.bottom, box.right, box.top))
            if key in kept:
                holders.setdefault(key, []).append((box, centre))
    if len(holders) != len(kept):
        raise InputError(f"{len(kept) - len(holders)} markers of {drc / 'violations.txt'} lie in no window's report")
    return {"windows": windows, "holders": holders, "die_windows": counts[1]}


def touches(box, low, high, axis):
    first, last = (box.left, box.right) if axis == 0 else (box.bottom, box.top)
    return first <= high and last >= low


# Sign-off keeps a marker that touches the square of its window. The split is the one under
# which every kept marker touches the square of a cut that holds it.
def derive_split(runs, length, axis):
    found = []
    for count in range(math.ceil(length / 12), math.ceil(length / 8) + 1):
        pitch = length / count
        missed = 0
        for run in runs:
            for places in run["holders"].values():
                indices = (int((centre.x if axis == 0 else centre.y) // pitch) for _, centre in places)
                if not any(touches(box, index * pitch, (index + 1) * pitch, axis) for (box, _), index in zip(places, indices)):
                    missed += 1
        if missed == 0:
            found.append(count)
    if len(found) != 1:
        direction = "columns" if axis == 0 else "rows"
        raise InputError(f"the window cuts fit {len(found)} even splits of the die into {direction}, not one")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="layout, such as build/rev2/results/final.def")
    parser.add_argument("nets_file", help="rerouted nets, one per line")
    parser.add_argument("runs", nargs="+", type=Path, help="sign-off folders of drc runs")
    parser.add_argument("--lef", nargs="+", help=f"LEF files (default {LEF_FILES})")
    arguments = parser.parse_args()

    try:
        lef_files = arguments.lef or sorted(glob.glob(LEF_FILES))
        if not lef_files:
            raise InputError(f"no LEF file matches {LEF_FILES}")
        nets = [line.strip() for line in read_text(arguments.nets_file).splitlines() if line.strip()]
        if not nets:
            raise InputError(f"{arguments.nets_file} names no net")
        die, shapes = read_def(arguments.def_file, NEW_CELLS, nets, *read_lef(lef_files))
        runs = {str(folder): read_run(folder) for folder in arguments.runs}
        columns = derive_split(runs.values(), die.width(), 0)
        rows = derive_split(runs.values(), die.height(), 1)
        for folder, run in runs.items():
            if run["die_windows"] != columns * rows:
                raise InputError(f"{folder} reports {run['die_windows']} windows on the die, the cuts give {columns} by {rows}")
    except InputError as error:
        print(f"drc_windows: FAIL {error}", file=sys.stderr)
        return 1

    pitch_x, pitch_y = die.width() / columns, die.height() / rows
    judged = {folder: {(int(c.x // pitch_x), int(c.y // pitch_y)) for _, c, _ in run["windows"]} for folder, run in runs.items()}
    touched = {}
    for name, boxes in shapes.items():
        for box in boxes:
            for i in range(int(box.left // pitch_x), int(box.right // pitch_x) + 1):
                for j in range(int(box.bottom // pitch_y), int(box.top // pitch_y) + 1):
                    touched.setdefault((i, j), set()).add(name)

    print(f"window grid: {columns} by {rows} squares of {pitch_x:.3f} by {pitch_y:.3f} um, from the cuts of {len(runs)} runs")
    missing = []
    for (i, j), names in sorted(touched.items()):
        by = [folder for folder in runs if (i, j) in judged[folder]]
        missing += [] if by else [(i, j)]
        print(f"window {i},{j} x {i * pitch_x:.3f} to {(i + 1) * pitch_x:.3f} y {j * pitch_y:.3f} to {(j + 1) * pitch_y:.3f}:"
              f" {', '.join(sorted(names))}; judged by {', '.join(by) or 'no run'}")
    if missing:
        print(f"drc_windows: FAIL {len(missing)} of {len(touched)} ECO windows judged by no run", file=sys.stderr)
        return 1
    print(f"drc_windows: every one of the {len(touched)} ECO windows was judged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
