#!/usr/bin/env python3
"""Standard cells of a Verilog netlist by Vt flavour, held to the specification's SLVT limit"""

import gzip
import re
import sys

SLVT_LIMIT_PERCENT = 32.0
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "wand", "wor", "supply0",
    "supply1", "assign", "parameter", "localparam", "defparam", "specparam", "integer", "genvar",
}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<directive>`\w+[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d[\d_]*)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<symbol>[()\[\]{},;.#:=+\-*/])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"line {line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment", "directive"):
            yield kind, match.group(), line
        line += match.group().count("\n")
        position = match.end()


def statements(text):
    statement = []
    for kind, value, line in tokens(text):
        if kind == "name" and value == "endmodule" and not statement:
            yield [(kind, value, line)]
            continue
        statement.append((kind, value, line))
        if value == ";":
            yield statement
            statement = []
    if statement:
        raise NetlistError(f"line {statement[0][2]}: statement without a closing semicolon")


def skip_group(statement, index, opening, closing):
    depth = 0
    while index < len(statement):
        value = statement[index][1]
        if value == opening:
            depth += 1
        elif value == closing:
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise NetlistError(f"line {statement[0][2]}: unbalanced {opening}{closing}")


def is_identifier(token):
    return token[0] in ("name", "escaped")


def instances(statement):
    """Cell type and instance count of one instantiation, or an error"""
    line = statement[0][2]
    cell_type = statement[0][1]
    try:
        return instance_count(statement, cell_type)
    except IndexError:
        raise NetlistError(f"line {line}: incomplete instance of {cell_type}") from None


def instance_count(statement, cell_type):
    line = statement[0][2]
    index = 1
    if statement[index][1] == "#":
        index = skip_group(statement, index + 1, "(", ")")
    count = 0
    while True:
        if index >= len(statement) or not is_identifier(statement[index]):
            raise NetlistError(f"line {line}: no instance name after {cell_type}")
        index += 1
        if statement[index][1] == "[":
            index = skip_group(statement, index, "[", "]")
        if statement[index][1] != "(":
            raise NetlistError(f"line {line}: no connection list for an instance of {cell_type}")
        index = skip_group(statement, index, "(", ")")
        count += 1
        if statement[index][1] == ";":
            return cell_type, count
        if statement[index][1] != ",":
            raise NetlistError(f"line {line}: unexpected {statement[index][1]!r} after an instance of {cell_type}")
        index += 1


def parse(text):
    modules = {}
    current = None
    for statement in statements(text):
        first = statement[0]
        if current is None:
            if first[1] != "module" or len(statement) < 2 or not is_identifier(statement[1]):
                raise NetlistError(f"line {first[2]}: {first[1]!r} outside a module")
            current = {}
            modules[statement[1][1]] = current
            continue
        if first[1] == "endmodule":
            current = None
            continue
        if first[1] in DECLARATIONS:
            continue
        if not is_identifier(first):
            raise NetlistError(f"line {first[2]}: cannot read a statement that starts with {first[1]!r}")
        cell_type, count = instances(statement)
        current[cell_type] = current.get(cell_type, 0) + count
    if current is not None:
        raise NetlistError("module without endmodule")
    if not modules:
        raise NetlistError("no module")
    return modules


def flatten(modules, name, counts, multiplier, path):
    if name in path:
        raise NetlistError(f"module {name} instantiates itself")
    for cell_type, count in modules[name].items():
        if cell_type in modules:
            flatten(modules, cell_type, counts, multiplier * count, path + [name])
        else:
            counts[cell_type] = counts.get(cell_type, 0) + multiplier * count


def top_module(modules):
    used = {cell_type for cells in modules.values() for cell_type in cells if cell_type in modules}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"{len(tops)} top modules ({' '.join(tops)})")
    return tops[0]


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    if len(sys.argv) != 2:
        print("usage: vt_mix.py NETLIST", file=sys.stderr)
        return 1
    netlist = sys.argv[1]

    try:
        opener = gzip.open if netlist.endswith(".gz") else open
        with opener(netlist, "rt") as stream:
            text = stream.read()
        modules = parse(text)
        top = top_module(modules)
        counts = {}
        flatten(modules, top, counts, 1, [])
    except (OSError, UnicodeDecodeError, NetlistError) as error:
        print(f"vt_mix: FAIL {netlist}: {error}")
        return 1

    # classify
    all_cells = {flavour: 0 for flavour in FLAVOURS.values()}
    logic_cells = dict(all_cells)
    macros = 0
    unknown = []
    for cell_type, count in sorted(counts.items()):
        match = CELL_NAME.match(cell_type)
        if cell_type.startswith("fakeram"):
            macros += count
        elif not match:
            unknown.append(f"{cell_type} ({count})")
        else:
            flavour = FLAVOURS[match.group(2)]
            all_cells[flavour] += count
            if not PHYSICAL_ONLY.match(match.group(1)):
                logic_cells[flavour] += count
    if unknown:
        print(f"vt_mix: FAIL {netlist}: cells of unknown flavour: {', '.join(unknown)}")
        return 1

    all_total = sum(all_cells.values())
    logic_total = sum(logic_cells.values())
    if logic_total == 0:
        print(f"vt_mix: FAIL {netlist}: no standard cells outside tap, filler and decap cells")
        return 1

    # report
    print(f"vt_mix: {netlist}, top module {top}")
    print(f"{'':24}{'all cells':>12}{'without tap, filler, decap':>30}")
    for flavour in FLAVOURS.values():
        print(f"{flavour:24}{all_cells[flavour]:>12}{logic_cells[flavour]:>30}")
    print(f"{'standard cells':24}{all_total:>12}{logic_total:>30}")
    all_share = share(all_cells["SLVT"], all_total)
    logic_share = share(logic_cells["SLVT"], logic_total)
    print(f"{'SLVT share':24}{all_share:>11.1f}%{logic_share:>29.1f}%")
    print(f"SRAM macros (not standard cells): {macros}")

    # Tie cells count as logic. The limit must hold for both figures, because tap and
    # filler cells would otherwise dilute the share.
    worst = max(all_share, logic_share)
    if worst > SLVT_LIMIT_PERCENT:
        print(f"vt_mix: FAIL SLVT share {worst:.1f}% exceeds {SLVT_LIMIT_PERCENT:.0f}% of cells")
        return 1
    print(f"vt_mix: pass, SLVT share {worst:.1f}% of cells, limit {SLVT_LIMIT_PERCENT:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
