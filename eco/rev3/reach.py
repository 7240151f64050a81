#!/usr/bin/env python3
"""Spare reach of every placed standard cell, and the worst setup slack at SS that each island serves

usage: reach.py CELLS.tsv SPARES.tsv REPORT
"""

import re
import sys

import numpy

# the specification's limit (specification, Revision 3, Spare cells), Manhattan, centre to centre
REACH_UM = 30.0
STANDARD_KINDS = ["inv", "nand2", "nor2", "and2", "or2", "xor2", "aoi22", "oai22", "buf4", "sdfh"]
FAST_KINDS = ["inv", "nand2", "nor2", "and2", "or2", "aoi22", "oai22"]
MASTER_OF_KIND = {
    "inv": "INVx", "nand2": "NAND2x", "nor2": "NOR2x", "and2": "AND2x", "or2": "OR2x", "xor2": "XOR2x",
    "aoi22": "AOI22x", "oai22": "OAI22x", "buf4": "BUFx4", "sdfh": "SDFH", "tie": "TIELOx",
}
VT_OF_ISLAND = {"i": "L", "f": "SL"}
ISLAND_TYPE = {"i": "standard", "f": "fast"}
MASTER = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")
SPARE_NAME = re.compile(r"^spare_([if]\d+)_(?:(tie)|([a-z0-9]+)_(\d+))$")
CELLS_HEADER = ["instance", "master", "x_um", "y_um", "slack_ps"]
SPARES_HEADER = ["instance", "master", "x_um", "y_um", "island", "kind", "untied_inputs", "used_outputs"]
WORST_LISTED = 10
CHUNK = 4096


class InputError(Exception):
    pass


def read_table(path, header):
    """Comment lines and rows of a tab-separated file with the given header"""
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}") from None
    if not lines:
        raise InputError(f"{path} is empty")
    comments = []
    index = 0
    while index < len(lines) and lines[index].startswith("#"):
        comments.append(lines[index][1:].strip())
        index += 1
    if index == len(lines) or lines[index].split("\t") != header:
        raise InputError(f"{path}: no header line '{' '.join(header)}' after the comments")
    rows = []
    for number, line in enumerate(lines[index + 1:], start=index + 2):
        fields = line.split("\t")
        if len(fields) != len(header) or any(field == "" for field in fields):
            raise InputError(f"{path} line {number}: cannot read {line[:80]!r}")
        rows.append((number, fields))
    return comments, rows


def number(path, line, text, what):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{path} line {line}: {what} {text!r} is not a number") from None
    if not numpy.isfinite(value):
        raise InputError(f"{path} line {line}: {what} {text!r} is not finite")
    return value


def read_cells(path):
    comments, rows = read_table(path, CELLS_HEADER)
    parasitics = [text for text in comments if text.startswith("parasitics:")]
    if len(parasitics) != 1:
        raise InputError(f"{path}: no '# parasitics:' line in the header")
    if not rows:
        raise InputError(f"{path} lists no cells")
    names, xy, slack = [], [], []
    seen = set()
    for line, (name, master, x, y, worst) in rows:
        if name in seen:
            raise InputError(f"{path} line {line}: {name} is listed twice")
        if name.startswith("spare_"):
            raise InputError(f"{path} line {line}: spare cell {name} among the cells")
        seen.add(name)
        names.append(name)
        xy.append((number(path, line, x, "x"), number(path, line, y, "y")))
        slack.append(numpy.nan if worst == "none" else number(path, line, worst, "slack"))
    return parasitics[0], names, numpy.array(xy), numpy.array(slack)


def read_spares(path):
    """Spares by island, with every naming, master and wiring fault found"""
    _, rows = read_table(path, SPARES_HEADER)
    if not rows:
        raise InputError(f"{path} lists no spare cells")
    faults = []
    islands = {}
    seen = set()
    for line, (name, master, x, y, island, kind, untied, used) in rows:
        where = f"{path} line {line}: {name}"
        if name in seen:
            raise InputError(f"{where} is listed twice")
        seen.add(name)
        match = SPARE_NAME.match(name)
        if not match:
            raise InputError(f"{where} is not named spare_<island>_<kind>_<n> or spare_<island>_tie")
        named_island, tie, named_kind, _ = match.groups()
        named_kind = tie or named_kind
        if (island, kind) != (named_island, named_kind):
            raise InputError(f"{where} is listed as island {island}, kind {kind}")
        position = (number(path, line, x, "x"), number(path, line, y, "y"))
        for text in (untied, used):
            if not text.isdigit():
                raise InputError(f"{where}: {text!r} is not a count")
        record = islands.setdefault(island, {"tie": [], "spares": []})
        if kind not in MASTER_OF_KIND:
            faults.append(f"{name}: unknown kind {kind}")
            continue
        if kind != "tie" and kind not in (STANDARD_KINDS if island[0] == "i" else FAST_KINDS):
            faults.append(f"{name}: kind {kind} is not one of a {ISLAND_TYPE[island[0]]} island's")
        cell = MASTER.match(master)
        if not cell or not cell.group(1).startswith(MASTER_OF_KIND[kind]):
            faults.append(f"{name}: master {master} is not of kind {kind}")
        elif kind != "tie" and cell.group(2) != VT_OF_ISLAND[island[0]]:
            faults.append(f"{name}: master {master} is not {VT_OF_ISLAND[island[0]]}VT, "
                          f"as a {ISLAND_TYPE[island[0]]} island's spares are")
        if int(untied):
            faults.append(f"{name}: {untied} inputs not on the tie net of spare_{island}_tie")
        if int(used):
            faults.append(f"{name}: {used} outputs drive a load")
        if kind == "tie":
            record["tie"].append(name)
        else:
            record["spares"].append((name, kind, position))

    for island, record in sorted(islands.items()):
        if len(record["tie"]) != 1:
            faults.append(f"island {island}: {len(record['tie'])} tie cells, not one")
        held = {kind for _, kind, _ in record["spares"]}
        missing = [kind for kind in (STANDARD_KINDS if island[0] == "i" else FAST_KINDS) if kind not in held]
        if missing:
            faults.append(f"island {island}: no spare of kind {', '.join(missing)}")
    held = {kind for record in islands.values() for _, kind, _ in record["spares"]}
    absent = [f"no spare of kind {kind} in the block" for kind in STANDARD_KINDS if kind not in held]
    return islands, absent + faults


def nearest(cells, points, chunk=CHUNK):
    """Manhattan distance from every cell to the nearest point, and that point's index"""
    distance = numpy.empty(len(cells))
    index = numpy.empty(len(cells), dtype=int)
    for start in range(0, len(cells), chunk):
        block = cells[start:start + chunk]
        span = numpy.abs(block[:, None, :] - points[None, :, :]).sum(axis=2)
        index[start:start + chunk] = span.argmin(axis=1)
        distance[start:start + chunk] = span[numpy.arange(len(block)), index[start:start + chunk]]
    return distance, index


def within_reach(cells, points, owner, owners, chunk=CHUNK):
    """For each cell, how many owners hold a point within the reach, and one of them"""
    count = numpy.zeros(len(cells), dtype=int)
    which = numpy.full(len(cells), -1)
    for start in range(0, len(cells), chunk):
        block = cells[start:start + chunk]
        close = numpy.abs(block[:, None, :] - points[None, :, :]).sum(axis=2) <= REACH_UM
        reached = numpy.zeros((len(block), owners), dtype=bool)
        for column in range(len(points)):
            reached[:, owner[column]] |= close[:, column]
        count[start:start + chunk] = reached.sum(axis=1)
        which[start:start + chunk] = numpy.where(reached.any(axis=1), reached.argmax(axis=1), -1)
    return count, which


def slack_text(value):
    return "none" if numpy.isnan(value) else f"{value:.1f}"


def finish(report_path, lines, code):
    """The report to its file and to the output; a report that cannot be written fails"""
    text = "\n".join(lines) + "\n"
    try:
        with open(report_path, "w") as stream:
            stream.write(text)
    except OSError as error:
        print(f"reach: FAIL cannot write {report_path}: {error}")
        return 1
    sys.stdout.write(text)
    return code


def main():
    if len(sys.argv) != 4:
        print("usage: reach.py CELLS.tsv SPARES.tsv REPORT", file=sys.stderr)
        return 1
    cells_path, spares_path, report_path = sys.argv[1:]

    try:
        parasitics, names, cells, slack = read_cells(cells_path)
        islands, faults = read_spares(spares_path)
    except InputError as error:
        return finish(report_path, [f"reach: FAIL {error}"], 1)
    if faults:
        lines = [f"    {fault}" for fault in faults[:40]]
        lines.append(f"reach: FAIL {len(faults)} {'fault' if len(faults) == 1 else 'faults'} in the spare cells "
                     f"of {spares_path}")
        return finish(report_path, lines, 1)
    estimated = "estimate" in parasitics

    # distance to the nearest spare of each kind
    island_names = sorted(islands)
    island_number = {island: slot for slot, island in enumerate(island_names)}
    spares = [(island, kind, position) for island in island_names
              for _, kind, position in islands[island]["spares"]]
    distance = {}
    for kind in STANDARD_KINDS:
        points = numpy.array([position for _, spare_kind, position in spares if spare_kind == kind])
        distance[kind], _ = nearest(cells, points)
    table = numpy.column_stack([distance[kind] for kind in STANDARD_KINDS])
    worst_kind = table.argmax(axis=1)
    worst = table.max(axis=1)
    beyond = worst > REACH_UM

    # the island that serves each cell, by the nearest of its spares
    points = numpy.array([position for _, _, position in spares])
    owner = numpy.array([island_number[island] for island, _, _ in spares])
    _, index = nearest(cells, points)
    served_by = owner[index]

    # cells that an island alone reaches within the limit for some kind
    alone = numpy.zeros((len(cells), len(island_names)), dtype=bool)
    for kind in STANDARD_KINDS:
        chosen = [slot for slot, (_, spare_kind, _) in enumerate(spares) if spare_kind == kind]
        count, which = within_reach(cells, points[chosen], owner[chosen], len(island_names))
        single = count == 1
        alone[numpy.nonzero(single)[0], which[single]] = True

    # table by island
    lines = []
    lines.append(f"spare reach of {cells_path} and {spares_path}")
    lines.append(f"parasitics: {parasitics.split(':', 1)[1].strip()}")
    if estimated:
        lines.append("The slacks below rest on placement estimates, not on extracted parasitics.")
    lines.append(f"limit: {REACH_UM:.0f} um, Manhattan, centre to centre, to a spare of every kind")
    lines.append("")
    heading = f"{'island':8}{'type':10}{'x_um':>8}{'y_um':>8}{'cells':>7}{'slack_ps':>10}{'alone':>7}"
    heading += "".join(f"{kind:>7}" for kind in STANDARD_KINDS)
    lines.append(heading)
    lines.append("-" * len(heading))
    for slot, island in enumerate(island_names):
        positions = numpy.array([position for _, _, position in islands[island]["spares"]])
        centre = positions.mean(axis=0)
        served = served_by == slot
        count = int(served.sum())
        worst_slack = numpy.nan if not count or numpy.isnan(slack[served]).all() else numpy.nanmin(slack[served])
        row = f"{island:8}{ISLAND_TYPE[island[0]]:10}{centre[0]:>8.1f}{centre[1]:>8.1f}{count:>7}"
        row += f"{slack_text(worst_slack):>10}{int(alone[:, slot].sum()):>7}"
        if count:
            row += "".join(f"{table[served, column].max():>7.1f}" for column in range(len(STANDARD_KINDS)))
        else:
            row += "".join(f"{'-':>7}" for _ in STANDARD_KINDS)
        lines.append(row)
    lines.append("")
    lines.append("cells: the placed standard cells whose nearest island this is; slack_ps: their worst setup")
    lines.append("slack at SS; alone: cells that no other island reaches within the limit for some kind; then")
    lines.append("the largest distance (um) from those cells to a spare of each kind")
    lines.append("")
    lines.append(f"{'kind':8}{'worst_um':>10}{'beyond':>8}")
    for column, kind in enumerate(STANDARD_KINDS):
        lines.append(f"{kind:8}{table[:, column].max():>10.1f}{int((table[:, column] > REACH_UM).sum()):>8}")

    standard = sum(1 for island in island_names if island[0] == "i")
    fast = len(island_names) - standard
    source = parasitics.split(":", 1)[1].strip()
    where = "from placement estimates" if estimated else f"from {source}"
    if beyond.any():
        lines.append("")
        lines.append(f"worst cells beyond {REACH_UM:.0f} um")
        for cell in numpy.argsort(-worst, kind="stable")[:WORST_LISTED]:
            lines.append(f"    {names[cell]}  {worst[cell]:.1f} um to {STANDARD_KINDS[worst_kind[cell]]} at "
                         f"({cells[cell, 0]:.1f}, {cells[cell, 1]:.1f})")
        top = int(numpy.argmax(worst))
        summary = (f"reach: FAIL {int(beyond.sum())} of {len(names)} cells beyond {REACH_UM:.0f} um of a spare kind, "
                   f"worst {worst[top]:.1f} um to {STANDARD_KINDS[worst_kind[top]]} from {names[top]} at "
                   f"({cells[top, 0]:.1f}, {cells[top, 1]:.1f}); {standard} standard and {fast} fast islands")
    else:
        top = int(numpy.argmax(worst))
        summary = (f"reach: pass, {len(names)} cells within {REACH_UM:.0f} um of every spare kind, worst "
                   f"{worst[top]:.1f} um to {STANDARD_KINDS[worst_kind[top]]}; {standard} standard and {fast} fast "
                   f"islands; slacks {where}")
    lines.append("")
    lines.append(summary)
    return finish(report_path, lines, 1 if beyond.any() else 0)


if __name__ == "__main__":
    sys.exit(main())
