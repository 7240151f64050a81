#!/usr/bin/env python3
"""Delay that a metal fix adds at SS when it takes a spare gate at Manhattan distance d.

It adds the spare's own delay, the wire there and back, and the existing driver's extra delay
under the added load, from the flow's SS Liberty files and its signal wire RC.

usage: python3 eco/rev3/spare_cost.py [--platform ASAP7_PLATFORM_DIR] [--flow FLOW_DIR]
"""

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

# Input slew of the spare and of the driver, a grid point of the kit's delay tables
INPUT_SLEW_PS = 40.0

# The driver's load before the fix is two input pins and 10 um of wire.
BASE_FANOUT = 2
BASE_WIRE_UM = 10.0

# Each wire leg is taken as 0.69 R (C/2 + pin), with its pin at the far end.
ELMORE_FACTOR = 0.69

# Vt, spare kind and distances. The driver is a cell of the spare's own kind, and the pin that
# the spare drives is an input of an x1 NAND2 of the same Vt.
CASES = (
    ("LVT", "NAND2x1", (30.0,)),
    ("SLVT", "NAND2x2", (10.0, 15.0, 20.0)),
    ("SLVT", "INVx2", (10.0, 15.0, 20.0)),
)
LOAD_PIN_CELL = "NAND2x1"

CELL_SUFFIX = {"LVT": "_ASAP7_75t_L", "SLVT": "_ASAP7_75t_SL"}
FAMILY = {"NAND2": "SIMPLE", "INV": "INVBUF"}
TOKEN = re.compile(r'"[^"]*"|[A-Za-z0-9_.+\-\[\]!]+|[(){}:;,]')


class InputError(Exception):
    pass


def read_text(path):
    try:
        if path.suffix == ".gz":
            with gzip.open(path, "rt") as handle:
                return handle.read()
        return path.read_text()
    except (OSError, EOFError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path} ({error})") from None


# Liberty groups
def parse_group(tokens, position):
    """Statements up to the closing brace, as (name, arguments, value, children) tuples."""
    statements = []
    while position < len(tokens) and tokens[position] != "}":
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            end = tokens.index(";", position)
            statements.append((name, [], " ".join(tokens[position + 1:end]).strip('"'), []))
            position = end + 1
            continue
        if tokens[position] != "(":
            raise InputError(f"unexpected Liberty token {tokens[position]!r} after {name}")
        end = tokens.index(")", position)
        arguments = [token.strip('"') for token in tokens[position + 1:end] if token != ","]
        position = end + 1
        if position < len(tokens) and tokens[position] == "{":
            children, position = parse_group(tokens, position + 1)
            statements.append((name, arguments, None, children))
            position += 1
        else:
            statements.append((name, arguments, None, []))
            if position < len(tokens) and tokens[position] == ";":
                position += 1
    return statements, position


def children(statements, name):
    return [statement for statement in statements if statement[0] == name]


def attribute(statements, name):
    found = [statement[2] for statement in statements if statement[0] == name and statement[2] is not None]
    return found[0] if found else None


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Library:
    def __init__(self, path):
        self.path = path
        text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S).replace("\\\n", " ")
        self.text = text
        head = text[:text.find("cell (")] if "cell (" in text else text
        self.units = {
            "time": self.header_value(head, "time_unit", r'\s*:\s*"([^"]+)"'),
            "capacitance": self.header_value(head, "capacitive_load_unit", r"\s*\(([^)]+)\)").replace(" ", ""),
            "resistance": self.header_value(head, "pulling_resistance_unit", r'\s*:\s*"([^"]+)"'),
        }
        self.templates = {}
        for name, body in re.findall(r"lu_table_template\s*\((\w+)\)\s*\{([^}]*)\}", head):
            self.templates[name] = re.findall(r"variable_\d\s*:\s*(\w+)", body)

    def header_value(self, head, name, pattern):
        match = re.search(name + pattern, head)
        if not match:
            raise InputError(f"{self.path} has no {name} in its header")
        return match.group(1)

    def cell(self, name):
        match = re.search(r"\bcell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{", self.text)
        if not match:
            return None
        depth = 1
        for brace in re.finditer(r"[{}]", self.text[match.end():]):
            depth += 1 if brace.group() == "{" else -1
            if depth == 0:
                break
        if depth != 0:
            raise InputError(f"cell {name} in {self.path} is not closed")
        # Some kit cells end a simple attribute at the line end, without its semicolon.
        body = re.sub(r"^(\s*\w+\s*:[^;{}\n]*?)\s*$", r"\1;", self.text[match.end():match.end() + brace.start()], flags=re.M)
        tokens = TOKEN.findall(body)
        try:
            statements, _ = parse_group(tokens, 0)
        except (ValueError, IndexError):
            raise InputError(f"cell {name} in {self.path} ends inside a statement") from None
        return Cell(name, self, statements)


class Cell:
    def __init__(self, name, library, statements):
        self.name = name
        self.library = library
        self.pins = {}
        for _, arguments, _, body in children(statements, "pin"):
            self.pins[arguments[0]] = body

    def input_capacitance(self, pin):
        body = self.pins.get(pin)
        if body is None or attribute(body, "direction") != "input":
            raise InputError(f"{self.name} has no input pin {pin} in {self.library.path}")
        values = [attribute(body, name) for name in ("capacitance", "rise_capacitance", "fall_capacitance")]
        values = [float(value) for value in values if value is not None]
        if not values:
            raise InputError(f"pin {pin} of {self.name} has no capacitance in {self.library.path}")
        return max(values)

    def inputs(self):
        pins = sorted(pin for pin, body in self.pins.items() if attribute(body, "direction") == "input")
        if not pins:
            raise InputError(f"{self.name} has no input pin in {self.library.path}")
        return pins

    def arcs(self, kind):
        """Tables of one kind (cell_rise, rise_transition ...) of every arc into the output."""
        tables = []
        for body in self.pins.values():
            if attribute(body, "direction") != "output":
                continue
            for _, _, _, timing in children(body, "timing"):
                for _, arguments, _, table in children(timing, kind):
                    tables.append(Table(self, kind, arguments[0], table))
        if not tables:
            raise InputError(f"{self.name} has no {kind} table in {self.library.path}")
        return tables

    def delay(self, slew, load):
        """Worst of cell_rise and cell_fall over every arc."""
        return max(table.value(slew, load) for kind in ("cell_rise", "cell_fall") for table in self.arcs(kind))

    def load_delta(self, slew, base, added):
        """Worst rise or fall delay increase of any arc when the load grows from base to base + added."""
        return max(table.value(slew, base + added) - table.value(slew, base)
                   for kind in ("cell_rise", "cell_fall") for table in self.arcs(kind))

    def output_slew(self, slew, load):
        return max(table.value(slew, load) for kind in ("rise_transition", "fall_transition") for table in self.arcs(kind))


class Table:
    def __init__(self, cell, kind, template, statements):
        where = f"{kind} of {cell.name} in {cell.library.path}"
        variables = cell.library.templates.get(template)
        if variables is None:
            raise InputError(f"{where} uses template {template}, which the library does not define")
        index_1, index_2, values = (children(statements, name) for name in ("index_1", "index_2", "values"))
        if not (index_1 and index_2 and values):
            raise InputError(f"{where} lacks index_1, index_2 or values")
        first, second = numbers(" ".join(index_1[0][1])), numbers(" ".join(index_2[0][1]))
        rows = [numbers(row) for row in values[0][1]]
        if len(rows) != len(first) or any(len(row) != len(second) for row in rows):
            raise InputError(f"{where} has a {len(rows)}-row table against {len(first)} by {len(second)} indices")
        if variables == ["input_net_transition", "total_output_net_capacitance"]:
            self.slews, self.loads, self.rows = first, second, rows
        elif variables == ["total_output_net_capacitance", "input_net_transition"]:
            self.slews, self.loads = second, first
            self.rows = [list(column) for column in zip(*rows)]
        else:
            raise InputError(f"{where} is indexed by {variables}, not by slew and load")
        self.where = where

    def value(self, slew, load):
        """Bilinear interpolation inside the table. A point outside it is an error, not an extrapolation."""
        i = self.segment(self.slews, slew, "slew")
        j = self.segment(self.loads, load, "load")
        s0, s1, l0, l1 = self.slews[i], self.slews[i + 1], self.loads[j], self.loads[j + 1]
        u, v = (slew - s0) / (s1 - s0), (load - l0) / (l1 - l0)
        return ((1 - u) * (1 - v) * self.rows[i][j] + u * (1 - v) * self.rows[i + 1][j]
                + (1 - u) * v * self.rows[i][j + 1] + u * v * self.rows[i + 1][j + 1])

    def segment(self, index, point, what):
        if not index[0] <= point <= index[-1]:
            raise InputError(f"{what} {point:.3f} lies outside {index[0]} to {index[-1]} in {self.where}")
        for k in range(len(index) - 1):
            if point <= index[k + 1]:
                return k
        return len(index) - 2


# wire RC of the flow's estimates
def signal_wire_rc(flow, platform):
    tcl_files = sorted(flow.glob("*.tcl"))
    if not tcl_files:
        raise InputError(f"{flow} holds no Tcl file of the flow")
    sources = []
    for path in tcl_files:
        for line in read_text(path).splitlines():
            code = line.split("#", 1)[0]
            if re.search(r"\bset_wire_rc\b", code) and "-clock" not in code:
                raise InputError(f"{path} sets its own signal wire RC ({code.strip()}), which this script does not read")
            match = re.search(r"\bsource\s+\S*/(setRC\.tcl)\b", code)
            if match:
                sources.append(path)
    if not sources:
        raise InputError(f"no Tcl file in {flow} sources the kit's setRC.tcl")
    rc_file = platform / "setRC.tcl"
    found = []
    for line in read_text(rc_file).splitlines():
        code = line.split("#", 1)[0]
        match = re.search(r"set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", code)
        if match:
            found.append((float(match.group(1)), float(match.group(2))))
    if len(found) != 1:
        raise InputError(f"{rc_file} holds {len(found)} set_wire_rc -signal lines with resistance and capacitance, not one")
    return found[0], rc_file, sources


def flow_vts(flow):
    config = flow / "config.mk"
    match = re.search(r"^ASAP7_USE_VT\s*=\s*(.+)$", read_text(config), flags=re.M)
    if not match:
        raise InputError(f"{config} does not set ASAP7_USE_VT")
    return match.group(1).split()


def find_library(directory, family, vt, cache):
    key = (family, vt)
    if key not in cache:
        matches = sorted(directory.glob(f"asap7sc7p5t_{family}_{vt}_SS_nldm_*.lib*"))
        matches = [path for path in matches if path.name.endswith((".lib", ".lib.gz"))]
        if len(matches) != 1:
            raise InputError(f"{len(matches)} SS Liberty files of {family} {vt} in {directory}, not one")
        cache[key] = Library(matches[0])
    return cache[key]


def find_cell(directory, kind, vt, cache):
    family = next((name for prefix, name in FAMILY.items() if kind.startswith(prefix)), None)
    if family is None:
        raise InputError(f"no Liberty family is known for {kind}")
    library = find_library(directory, family, vt, cache)
    name = kind + CELL_SUFFIX[vt]
    cell = library.cell(name)
    if cell is None:
        raise InputError(f"{library.path} has no cell {name}")
    return cell


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--platform", type=Path, help="ASAP7 platform folder, of which the flow's copy is made (default $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--flow", type=Path, default=Path(__file__).resolve().parents[2] / "flow", help="the project's flow folder")
    arguments = parser.parse_args()

    try:
        platform = arguments.platform
        if platform is None:
            if not os.environ.get("FLOW_HOME"):
                raise InputError("FLOW_HOME is not set and no --platform is given")
            platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
        lib_dir = platform / "lib" / "NLDM"
        if not lib_dir.is_dir():
            raise InputError(f"{lib_dir} is not a folder")

        vts = flow_vts(arguments.flow)
        for vt, _, _ in CASES:
            if vt not in vts:
                raise InputError(f"{vt} is not among the flow's Vt flavours ({' '.join(vts)})")
        (resistance, capacitance), rc_file, rc_users = signal_wire_rc(arguments.flow, platform)

        cache = {}
        rows = []
        notes = []
        for vt, kind, distances in CASES:
            spare = find_cell(lib_dir, kind, vt, cache)
            driver = spare
            load_cell = find_cell(lib_dir, LOAD_PIN_CELL, vt, cache)
            spare_pin = max(spare.input_capacitance(pin) for pin in spare.inputs())
            load_pin = max(load_cell.input_capacitance(pin) for pin in load_cell.inputs())
            base = BASE_FANOUT * load_pin + BASE_WIRE_UM * capacitance
            notes.append(f"{spare.name}: input pin {spare_pin:.3f} fF, drives {load_pin:.3f} fF "
                         f"({load_cell.name}), driver base load {base:.3f} fF")
            for distance in distances:
                wire_cap = distance * capacitance
                wire_res = distance * resistance
                own = spare.delay(INPUT_SLEW_PS, wire_cap + load_pin)

                # kohm times fF is ps
                there = ELMORE_FACTOR * wire_res * (wire_cap / 2 + spare_pin)
                back = ELMORE_FACTOR * wire_res * (wire_cap / 2 + load_pin)
                extra = driver.load_delta(INPUT_SLEW_PS, base, wire_cap + spare_pin)
                driver_slew = driver.output_slew(INPUT_SLEW_PS, base + wire_cap + spare_pin)
                cost = own + there + back + extra
                cost_at_driver_slew = cost - own + spare.delay(driver_slew, wire_cap + load_pin)
                rows.append((spare.name, distance, own, there + back, extra, cost, driver_slew, cost_at_driver_slew))

        units = {tuple(sorted(library.units.items())) for library in cache.values()}
        if units != {(("capacitance", "1,ff"), ("resistance", "1kohm"), ("time", "1ps"))}:
            raise InputError(f"the Liberty files use units {sorted(units)}, not ps, fF and kohm")
    except InputError as error:
        print(f"spare_cost: FAIL {error}", file=sys.stderr)
        return 1

    print("Liberty files (SS, 0.63 V, 100 C):")
    for library in sorted(cache.values(), key=lambda item: item.path.name):
        print(f"  {library.path}")
    print(f"signal wire RC: {resistance * 1000:.2f} ohm/um and {capacitance:.4f} fF/um, the set_wire_rc -signal of "
          f"{rc_file}, which {', '.join(path.name for path in rc_users)} sources")
    print(f"input slew {INPUT_SLEW_PS:g} ps at the spare and at the driver, a cell of the spare's kind; driver base load "
          f"{BASE_FANOUT} pins and {BASE_WIRE_UM:g} um of wire; each wire leg {ELMORE_FACTOR} R (C/2 + pin)")
    print("pin capacitance is the largest of capacitance, rise_capacitance and fall_capacitance over the cell's inputs:")
    for note in notes:
        print(f"  {note}")
    print("delays are the worst of cell_rise and cell_fall over every arc, interpolated in the NLDM tables")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    header = ("Spare and driver", "d (um)", "Spare (ps)", "Wire there and back (ps)", "Driver, added load (ps)",
              "Cost (ps)", "Driver's slew with the added load (ps)", "Cost with the spare at that slew (ps)")
    print("   * - " + "\n     - ".join(header))
    for spare, distance, own, wire, extra, cost, slew, cost_at_slew in rows:
        cells = (f"``{spare}``", f"{distance:g}", f"{own:.1f}", f"{wire:.1f}", f"{extra:.1f}", f"{cost:.1f}",
                 f"{slew:.1f}", f"{cost_at_slew:.1f}")
        print("   * - " + "\n     - ".join(cells))
    return 0


if __name__ == "__main__":
    sys.exit(main())
