#!/usr/bin/env python3
"""Hand-off views against the block: timing model arcs and LEF abstract"""

import argparse
import json
import re
import sys
from pathlib import Path


class ViewError(Exception):
    pass


# Liberty

LIBERTY_TOKEN = re.compile(r"""
    (?P<space>\s+|\\\n)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<word>[^\s(){}:;,"]+)
  | (?P<symbol>[(){}:;,])
""", re.VERBOSE | re.DOTALL)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text):
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ViewError(f"Liberty line {line}: cannot read {text[position:position + 20]!r}")
        position = match.end()
        if match.lastgroup in ("space", "comment"):
            continue
        value = match.group()
        yield value[1:-1] if match.lastgroup == "string" else value


def parse_liberty(text):
    tokens = list(liberty_tokens(text))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise ViewError("Liberty ends inside a group")
        token = tokens[position]
        if expected is not None and token != expected:
            raise ViewError(f"Liberty: {expected!r} expected, {token!r} found")
        position += 1
        return token

    def body(group):
        while tokens[position] != "}":
            name = take()
            if tokens[position] == ":":
                take(":")
                value = take()
                if tokens[position] == ";":
                    take(";")
                group.attributes[name] = value
                continue
            take("(")
            arguments = []
            while tokens[position] != ")":
                token = take()
                if token != ",":
                    arguments.append(token)
            take(")")
            if tokens[position] == "{":
                take("{")
                child = Group(name, arguments)
                body(child)
                take("}")
                group.groups.append(child)
            else:
                if tokens[position] == ";":
                    take(";")
                group.attributes[name] = arguments

    name = take()
    take("(")
    library = Group(name, [take()])
    take(")")
    take("{")
    body(library)
    take("}")
    return library


def numbers(values):
    return [float(value) for value in ",".join(values).replace(" ", "").split(",") if value]


def interpolate(index, values, point):
    if len(values) == 1:
        return values[0]
    for step in range(len(index) - 1):
        if point <= index[step + 1] or step == len(index) - 2:
            low, high = index[step], index[step + 1]
            fraction = (point - low) / (high - low)
            return values[step] + fraction * (values[step + 1] - values[step])


def model_pins(library):
    cells = library.children("cell")
    if len(cells) != 1:
        raise ViewError(f"Liberty holds {len(cells)} cells, not one")
    pins = {}
    for pin in cells[0].children("pin"):
        pins[pin.arguments[0]] = pin
    for bus in cells[0].children("bus"):
        for pin in bus.children("pin"):
            pins[pin.arguments[0]] = pin
    return pins


def model_arc(pins, port, check, edge, clock, load):
    """The model's value (ps) of one arc of a port and its slope (ps/fF) at the load, or None
    where it has no such arc."""
    if port not in pins:
        return None
    timing_type = {"setup": "setup_rising", "hold": "hold_rising", "clock_to_output": "rising_edge"}[check]
    for timing in pins[port].children("timing"):
        if timing.attributes.get("timing_type") != timing_type:
            continue
        if timing.attributes.get("related_pin") != clock:
            continue
        if check == "clock_to_output":
            table = timing.children(f"cell_{edge}")
        else:
            table = timing.children(f"{edge}_constraint")
        if len(table) != 1:
            raise ViewError(f"{port}: {timing_type} arc to {clock} has no {edge} table")
        values = numbers(table[0].attributes["values"])
        index = numbers(table[0].attributes.get("index_1", ["0"]))
        slope = (interpolate(index, values, load + 1) - interpolate(index, values, load)) if len(values) > 1 else 0
        return interpolate(index, values, load), slope
    return None


# flat timing

def flat_sections(text):
    """The sections of a report of flow/check_views.tcl, by pass, port, check and edge."""
    lines = text.splitlines()
    if not lines or not lines[0].startswith("corner "):
        raise ViewError("flat report has no corner line")
    if lines[-1] != "end":
        raise ViewError("flat report is cut short (no end line)")
    sections = {}
    current = None
    for line in lines[1:-1]:
        if line.startswith("section "):
            words = line.split()
            key = tuple(words[1:5])
            load = float(words[6]) if len(words) > 6 and words[5] == "load" else 0.0
            current = {"load": load, "text": []}
            sections[key] = current
        elif current is None:
            raise ViewError(f"flat report: line outside a section: {line[:60]!r}")
        else:
            current["text"].append(line)
    for key, section in sections.items():
        text = "\n".join(section["text"]).strip()
        try:
            section["checks"] = json.loads(text)["checks"] if text else []
        except (ValueError, KeyError) as error:
            raise ViewError(f"flat report, section {' '.join(key)}: no JSON paths ({error})")
    return lines[0].split()[1], sections


def picoseconds(seconds):
    return seconds * 1e12


def flat_arc(port, check, section, origin):
    """The flat value (ps) of an arc, with the clock, the endpoint, the slews at the first data
    and clock loads, and for an output the delay (ps) and load (fF) of the wire from its driving
    cell to the pin. Times count from the pins (origin 0) or from the first load of each port
    net (origin 1), which leaves out the delay of a port driver."""
    best = None
    for path in section["checks"]:
        source = path.get("source_path", [])
        target = path.get("target_clock_path", [])
        if check == "clock_to_output":
            launch = path.get("source_clock_path", [])
            if path.get("type") != "output_delay" or len(launch) < 2:
                continue
            value = picoseconds(path["data_arrival_time"] - launch[origin]["arrival"])
            clock = path["source_clock"]
            slews = (None, picoseconds(launch[1]["slew"]))
            where = path["startpoint"]
            driver = source[-2]
            wire = (picoseconds(source[-1]["arrival"] - driver["arrival"]), driver.get("capacitance", 0) * 1e15)
        else:
            if path.get("type") != "check" or len(source) < 2 or len(target) < 2:
                continue
            if source[0]["pin"] != port:
                raise ViewError(f"{port}: a path starts at {source[0]['pin']}, not at the port")
            data = picoseconds(source[-1]["arrival"] - source[origin]["arrival"])
            latency = picoseconds(target[-1]["arrival"] - target[origin]["arrival"])
            margin = picoseconds(path["margin"])
            value = data - latency + margin if check == "setup" else latency - data + margin
            clock = path["target_clock"]
            slews = (picoseconds(source[1]["slew"]), picoseconds(target[1]["slew"]))
            where = path["endpoint"]
            wire = None
        if best is None or value > best[0]:
            best = (value, clock, where, slews, wire)
    return best


def check_timing(arguments):
    for path in (arguments.lib, arguments.flat):
        if not Path(path).is_file():
            raise ViewError(f"{path} is missing")
    library = parse_liberty(Path(arguments.lib).read_text())
    pins = model_pins(library)
    corner, sections = flat_sections(Path(arguments.flat).read_text())
    if corner != arguments.corner:
        raise ViewError(f"{arguments.flat} is a report of corner {corner}, not {arguments.corner}")
    tolerance = arguments.tolerance

    failed = 0
    print(f"corner {corner}: model against the flat block with ideal edges at its pins, within {tolerance:.1f} ps "
          f"and an output's own wire; 'driven' with the specification's port drivers, from the first load of each "
          f"port net, not judged")
    print("times in ps; slews at the first data and clock loads with the drivers")
    print(f"{'port':15} {'check':15} {'edge':4} {'clock':5} {'model':>7} {'ideal':>7} {'diff':>6} {'limit':>5} "
          f"{'result':6} {'driven':>7} {'diff':>6} {'slew':>5} {'clk':>5}  path")
    for port in arguments.ports:
        found = [key for key in sections if key[1] == port]
        if not found:
            print(f"{port:15} no section in {arguments.flat}: FAIL")
            failed += 1
            continue
        checks = ["clock_to_output"] if {key[2] for key in found} == {"clock_to_output"} else ["setup", "hold"]
        for check in checks:
            for edge in ("rise", "fall"):
                flats = {}
                for flat_pass, origin in (("ideal", 0), ("driven", 1)):
                    section = sections.get((flat_pass, port, check, edge))
                    if section is None:
                        break
                    flats[flat_pass] = (flat_arc(port, check, section, origin), section["load"])
                if len(flats) != 2:
                    print(f"{port:15} {check:15} {edge:4} no {flat_pass} section in {arguments.flat}: FAIL")
                    failed += 1
                    continue
                if None in (flats["ideal"][0], flats["driven"][0]):
                    print(f"{port:15} {check:15} {edge:4} no register path in the flat report: FAIL")
                    failed += 1
                    continue
                (ideal, clock, where, _, wire), load = flats["ideal"]
                (driven, _, _, (data_slew, clock_slew), _), _ = flats["driven"]
                arc = model_arc(pins, port, check, edge, clock, load)
                if arc is None:
                    print(f"{port:15} {check:15} {edge:4} {clock:5} no arc in {arguments.lib}: FAIL")
                    failed += 1
                    continue
                model, slope = arc

                # The model puts an output's load on its driving cell and leaves out the wire to
                # the pin, its delay and its capacitance.
                allowed = tolerance
                if wire is not None:
                    allowed += wire[0] + slope * max(0.0, wire[1] - load)
                difference = model - ideal
                result = "pass" if abs(difference) <= allowed else "FAIL"
                failed += result == "FAIL"
                data_text = f"{data_slew:5.1f}" if data_slew is not None else f"{'':5}"
                print(f"{port:15} {check:15} {edge:4} {clock:5} {model:7.1f} {ideal:7.1f} {difference:6.1f} "
                      f"{allowed:5.1f} {result:6} {driven:7.1f} {model - driven:6.1f} {data_text} {clock_slew:5.1f}  {where}")
    print(f"check_views timing {corner}: {'FAIL' if failed else 'PASS'}"
          + (f", {failed} arcs out of tolerance or missing" if failed else ""))
    return 1 if failed else 0


# LEF

def parse_lef(text):
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise ViewError("LEF has no SIZE")
    pins = {}
    obstructions = {}
    current = None
    layer = None
    in_obstruction = False
    for number, line in enumerate(text.splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            current = {"name": words[1], "use": None, "direction": None, "shapes": []}
            pins[words[1]] = current
        elif words[0] == "END" and current is not None and words[1:] == [current["name"]]:
            current = None
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "END" and in_obstruction and len(words) == 1:
            in_obstruction = False
        elif words[0] == "USE" and current is not None:
            current["use"] = words[1]
        elif words[0] == "DIRECTION" and current is not None:
            current["direction"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            try:
                box = tuple(float(value) for value in words[-4:])
            except ValueError:
                raise ViewError(f"LEF line {number}: cannot read {line.strip()!r}")
            if in_obstruction:
                obstructions.setdefault(layer, []).append(box)
            elif current is not None:
                current["shapes"].append((layer, box))
            else:
                raise ViewError(f"LEF line {number}: a RECT outside a pin or the obstructions")
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def pin_order(path, ports):
    """The lines of the pin order file as (edge, from, to, ports), read as flow/pins.tcl reads them."""
    buses = {}
    for name in ports:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append((int(match.group(2)), name))
        else:
            buses.setdefault(name, []).append((0, name))
    lines = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            lines.append(line.split())
    named_bits = {token for words in lines for token in words[3:] if re.fullmatch(r".*\[\d+\]", token)}
    order = []
    for words in lines:
        edge, start, stop = words[0], float(words[1]), float(words[2])
        names = []
        for token in words[3:]:
            if token in named_bits:
                names.append(token)
            elif token in buses:
                names.extend(name for bit, name in sorted(buses[token]) if name not in named_bits)
            else:
                raise ViewError(f"{path}: {token} is no pin of the LEF")
        order.append((edge, start, stop, names))
    return order


def overlap(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and min(first[3], second[3]) > max(first[1], second[1])


def check_lef(arguments):
    for path in (arguments.lef, arguments.pins):
        if not Path(path).is_file():
            raise ViewError(f"{path} is missing")
    (width, height), pins, obstructions = parse_lef(Path(arguments.lef).read_text())
    layers = {"north": arguments.vertical, "south": arguments.vertical,
              "west": arguments.horizontal, "east": arguments.horizontal}
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    faults = []

    # signal pins against the pin order
    placed = set()
    for edge, start, stop, names in pin_order(arguments.pins, signals):
        length = width if edge in ("north", "south") else height
        previous = None
        for name in names:
            if name in placed:
                faults.append(f"{name} is named twice in {arguments.pins}")
            placed.add(name)
            shapes = signals[name]["shapes"]
            if len(shapes) != 1:
                faults.append(f"{name} has {len(shapes)} shapes, not one")
                continue
            layer, (x0, y0, x1, y1) = shapes[0]
            sides = {"west": x0 == 0, "east": x1 == width, "south": y0 == 0, "north": y1 == height}
            on = [side for side, touches in sides.items() if touches]
            if on != [edge]:
                faults.append(f"{name} stands on {' and '.join(on) or 'no edge'}, not on the {edge} edge")
                continue
            if layer != layers[edge]:
                faults.append(f"{name} is on {layer}, not on {layers[edge]}")
            along = (x0 + x1) / 2 if edge in ("north", "south") else (y0 + y1) / 2
            if not start * length - arguments.reach <= along <= stop * length + arguments.reach:
                faults.append(f"{name} at {along:.3f} um lies outside its span {start} to {stop} of the {edge} edge")
            if previous is not None and along <= previous[1]:
                faults.append(f"{name} at {along:.3f} um comes before {previous[0]} at {previous[1]:.3f} um")
            previous = (name, along)
    for name in sorted(set(signals) - placed):
        faults.append(f"{name} is in the LEF but not in {arguments.pins}")

    # supply pins
    for name in ("VDD", "VSS"):
        if name not in supplies:
            faults.append(f"no supply pin {name}")
    for name, pin in supplies.items():
        off = {layer for layer, box in pin["shapes"] if layer != arguments.supply}
        if not pin["shapes"] or off:
            faults.append(f"supply pin {name} has shapes on {sorted(off) or 'no layer'}, not only on {arguments.supply}")

    # obstructions
    outline = width * height
    print(f"LEF {arguments.lef}: {width} by {height} um, {len(signals)} signal pins, "
          f"{sum(len(pin['shapes']) for pin in supplies.values())} supply straps")
    print(f"{'layer':6} {'rectangles':>10} {'obstructed':>10}")
    for layer in sorted(obstructions, key=lambda name: (not name.startswith("M"), name)):
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in obstructions[layer])
        print(f"{layer:6} {len(obstructions[layer]):10d} {100 * area / outline:9.2f}%")
    for layer in arguments.obstructed:
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in obstructions.get(layer, []))
        if area < 0.99 * outline:
            faults.append(f"{layer} is obstructed over {100 * area / outline:.2f}% of the outline, not over all "
                          f"but the pin channels")
    for name, pin in pins.items():
        for layer, box in pin["shapes"]:
            covering = [obstruction for obstruction in obstructions.get(layer, []) if overlap(box, obstruction)]
            if covering:
                faults.append(f"pin {name} on {layer} lies under an obstruction")
                break

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"check_views lef: {'FAIL' if faults else 'PASS'}" + (f", {len(faults)} faults" if faults else ""))
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    timing = commands.add_parser("timing", help="model arcs of one corner against the flat report")
    timing.add_argument("--lib", required=True)
    timing.add_argument("--flat", required=True)
    timing.add_argument("--corner", required=True)
    timing.add_argument("--tolerance", type=float, required=True, help="ps")
    timing.add_argument("ports", nargs="+")
    lef = commands.add_parser("lef", help="pins and obstructions of the abstract")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--pins", required=True)
    lef.add_argument("--horizontal", required=True, help="pin layer of the west and east edges")
    lef.add_argument("--vertical", required=True, help="pin layer of the north and south edges")
    lef.add_argument("--reach", type=float, required=True,
                     help="how far (um) a pin may stand outside its span after the move to a free track")
    lef.add_argument("--supply", required=True, help="layer of the supply pins")
    lef.add_argument("--obstructed", nargs="+", required=True, help="layers obstructed over the outline")
    arguments = parser.parse_args()
    try:
        return check_timing(arguments) if arguments.command == "timing" else check_lef(arguments)
    except ViewError as error:
        print(f"check_views {arguments.command}: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
