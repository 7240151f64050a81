#!/usr/bin/env python3
"""Scan chains of a gate-level xmv netlist, traced against the stitching report."""

import argparse
import re
import sys
from pathlib import Path

CHAINS = 17

TOKEN = re.compile(r"""
    (?P<skip>//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
  | (?P<error>.)
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        if match.lastgroup == "error":
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError(f"line {line}: cannot read {text[match.start():match.start() + 20]!r}")
        if match.lastgroup != "skip":
            tokens.append(match.group())
    return tokens


class Netlist:
    """One flat module: ports, cell instances, assigns, and the pins on every net bit."""

    def __init__(self, text):
        self.tokens = tokenize(text)
        self.index = 0
        self.ranges = {}
        self.directions = {}
        self.instances = {}
        self.assigns = {}
        self.parse()

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of the netlist")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}' near token {self.index}")
        self.index += 1
        return token

    def parse(self):
        modules = 0
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                modules += 1
                self.module = self.take()
                while self.take() != ";":
                    pass
            elif token in ("input", "output", "inout", "wire"):
                self.declaration(token)
            elif token == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)} bits")
                for target, source in zip(left, right):
                    self.assigns[target] = source
            elif token == "endmodule":
                pass
            else:
                self.instance(token)
        if modules != 1:
            raise NetlistError(f"{modules} modules, expected one flat module")

    def declaration(self, kind):
        bounds = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.take()
            if bounds:
                self.ranges[name] = bounds
            if kind != "wire":
                self.directions[name] = kind
            if self.take() == ";":
                return

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        if token[0].isdigit():
            return [token]
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{token}[{i}]" for i in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{token}[{msb}]"]
        return self.bits(token)

    def instance(self, master):
        name = self.take()
        if name.startswith("\\"):
            name = name[1:]
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise NetlistError(f"instance {name} appears twice")
        self.instances[name] = (master, pins)


def role(master):
    if re.match(r"(BUFx|HB\d)", master):
        return "buffer"
    if re.match(r"(INV|CKINVDC)x", master):
        return "inverter"
    if master.startswith("SDF"):
        return "scan flop"
    if re.match(r"(ASYNC_)?DFF", master):
        return "flop"
    if master.startswith("ICG"):
        return "clock gate"
    if re.match(r"(TAPCELL|FILLER|DECAP)", master):
        return "physical"
    return "other"


def plain_name(name):
    """Instance name from a Tcl list element of the report, without braces or escapes."""
    if name.startswith("{") and name.endswith("}"):
        name = name[1:-1]
    return name.replace("\\", "")


def read_report(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) < 4 or not fields[0].isdigit() or not fields[3].isdigit():
            raise NetlistError(f"{path} line {number}: cannot read '{line[:60]}'")
        index = int(fields[0])
        length = int(fields[3])
        flops = [plain_name(name) for name in fields[4:]]
        if fields[1] != f"scan_in[{index}]" or fields[2] != f"scan_out[{index}]":
            raise NetlistError(f"{path} line {number}: chain {index} runs {fields[1]} to {fields[2]}")
        if length == 0 or length != len(flops):
            raise NetlistError(f"{path} line {number}: length {length} for {len(flops)} flops")
        if index in chains:
            raise NetlistError(f"{path}: chain {index} appears twice")
        chains[index] = flops
    if sorted(chains) != list(range(CHAINS)):
        raise NetlistError(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains


def connections(netlist):
    drivers = {}
    pins_on = {}
    for name, (master, pins) in netlist.instances.items():
        kind = role(master)
        for pin, bits in pins.items():
            for bit in bits:
                pins_on.setdefault(bit, []).append(f"{master} {name} {pin}")
        output = {"buffer": "Y", "inverter": "Y", "scan flop": "QN"}.get(kind)
        for bit in pins.get(output, []):
            if bit in drivers:
                raise NetlistError(f"net {bit} has two drivers")
            drivers[bit] = (kind, name)
    for target, source in netlist.assigns.items():
        if target in drivers:
            raise NetlistError(f"net {target} has two drivers")
        drivers[target] = ("assign", source)
    return drivers, pins_on


def single_bit(netlist, name, pin):
    bits = netlist.instances[name][1].get(pin, [])
    return bits[0] if len(bits) == 1 else None


def trace(netlist, drivers, pins_on, index, limit):
    """Walk back from scan_out[index] to scan_in[index]: flops in shift order and the gates between."""
    net = f"scan_out[{index}]"
    flops = []
    inverters = 0
    buffers = 0
    seen = set()
    steps = 0
    while net != f"scan_in[{index}]":
        steps += 1
        if steps > 4 * limit:
            return flops[::-1], inverters, buffers, f"loops through {net}"
        if re.fullmatch(r"scan_in\[\d+\]", net):
            return flops[::-1], inverters, buffers, f"reaches {net}"
        if net[0].isdigit():
            return flops[::-1], inverters, buffers, f"tied to {net}"
        if net not in drivers:
            loads = ", ".join(pins_on.get(net, [])[:3]) or "nothing else"
            return flops[::-1], inverters, buffers, f"net {net} has no scan driver (on it: {loads})"
        kind, source = drivers[net]
        if kind == "assign":
            net = source
            continue
        if source in seen:
            return flops[::-1], inverters, buffers, f"loops back to {source}"
        seen.add(source)
        if kind == "scan flop":
            flops.append(source)
            net = single_bit(netlist, source, "SI")
        else:
            inverters += kind == "inverter"
            buffers += kind == "buffer"
            net = single_bit(netlist, source, "A")
        if net is None:
            return flops[::-1], inverters, buffers, f"{source} has no single net on its input"
    return flops[::-1], inverters, buffers, None


def clock_gate_models(netlist, liberty_dir, template_path):
    """The Liberty gives no function for a clock gate, so each one used gets a copy of our own model."""
    template = Path(template_path).read_text()
    template_name = "ICGx2_ASAP7_75t_L"
    if f"module {template_name}" not in template:
        raise NetlistError(f"{template_path} holds no module {template_name}")
    vt_names = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
    models = []
    masters = sorted({master for master, _ in netlist.instances.values() if role(master) == "clock gate"})
    for master in masters:
        suffix = master.rsplit("_", 1)[-1]
        libraries = sorted(Path(liberty_dir).glob(f"asap7sc7p5t_SEQ_{vt_names.get(suffix, '?')}_TT_nldm_*.lib"))
        if len(libraries) != 1:
            raise NetlistError(f"no single Liberty file for {master} in {liberty_dir}")
        text = libraries[0].read_text()
        start = text.find(f"cell ({master})")
        if start < 0:
            raise NetlistError(f"{libraries[0].name} has no cell {master}")
        end = text.find("\n  cell (", start + 1)
        cell = text[start:end if end > 0 else len(text)]
        pins = set(re.findall(r"\n\s*pin \((\w+)\)", cell))
        if "latch_posedge_precontrol" not in cell or not {"CLK", "ENA", "SE", "GCLK"} <= pins:
            raise NetlistError(f"{master} is not a posedge precontrol gate with CLK, ENA, SE and GCLK")
        models.append(template.replace(f"module {template_name}", f"module {master}"))
    return masters, "".join(models)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("report")
    parser.add_argument("liberty_dir")
    parser.add_argument("clock_gate_template")
    parser.add_argument("work")
    args = parser.parse_args()
    work = Path(args.work)

    # inputs
    try:
        chains = read_report(args.report)
        netlist = Netlist(Path(args.netlist).read_text())
        drivers, pins_on = connections(netlist)
        masters, models = clock_gate_models(netlist, args.liberty_dir, args.clock_gate_template)
    except (OSError, NetlistError) as error:
        print(f"scan_chains: FAIL {error}")
        return 2
    for port in ("scan_en", "scan_in", "scan_out"):
        if port not in netlist.directions:
            print(f"scan_chains: FAIL {netlist.module} has no port {port}")
            return 2

    # Tap, filler and decap cells have no Liberty view, so they get empty modules.
    physical = sorted({master for master, _ in netlist.instances.values() if role(master) == "physical"})
    for name, (master, pins) in netlist.instances.items():
        if role(master) == "physical" and pins:
            print(f"scan_chains: FAIL {master} {name} has pins connected")
            return 2
    (work / "physical_cells.sv").write_text("".join(f"module {master};\nendmodule\n" for master in physical))
    (work / "clock_gates.sv").write_text(models)
    print(f"scan_chains: clock gate models for {' '.join(masters) or 'no gate'}")

    # every flop on exactly one chain
    failed = False
    scan_flops = {name for name, (master, _) in netlist.instances.items() if role(master) == "scan flop"}
    other_flops = [name for name, (master, _) in netlist.instances.items() if role(master) == "flop"]
    placed = [name for flops in chains.values() for name in flops]
    missing = scan_flops - set(placed)
    # A spare flop (spare_*) stands on no chain while its clock, scan enable and scan input are
    # tied low by a tie cell; any other scan flop on no chain fails.
    tied_low = {bit for name, (master, pins) in netlist.instances.items() if master.startswith("TIELO")
                for bit in pins.get("L", [])}
    tied_spares = {name for name in missing if name.startswith("spare_")
                   and all(set(netlist.instances[name][1].get(pin, [None])) <= tied_low for pin in ("CLK", "SE", "SI"))}
    missing -= tied_spares
    if tied_spares:
        print(f"scan_chains: {len(tied_spares)} tied spare flops on no chain, as the specification keeps them")
    unknown = set(placed) - scan_flops
    repeated = len(placed) - len(set(placed))
    print(f"scan_chains: {len(scan_flops)} scan flops in the netlist, {len(placed)} in the report")
    for count, text in ((len(other_flops), "flops without scan"), (len(missing), "scan flops on no chain"),
                        (len(unknown), "reported flops not in the netlist"),
                        (repeated, "flops on more than one chain")):
        if count:
            print(f"scan_chains: FAIL {count} {text}")
            failed = True

    # trace each chain and write its expected delay and polarity
    table = []
    for index in range(CHAINS):
        reported = chains[index]
        flops, inverters, buffers, problem = trace(netlist, drivers, pins_on, index, len(scan_flops))
        if problem is None and flops != reported:
            first = next((i for i, pair in enumerate(zip(flops, reported)) if pair[0] != pair[1]),
                         min(len(flops), len(reported)))
            found = flops[first] if first < len(flops) else "the end"
            expected = reported[first] if first < len(reported) else "the end"
            problem = f"flop {first} is {found}, the report has {expected}"
        # Every flop inverts (QN only). Inverters that the flow adds on a link flip the
        # polarity as well, while the delay is always the reported length.
        inverted = (len(reported) + inverters) % 2
        table.append(f"{index} {len(reported)} {inverted}\n")
        summary = f"chain {index:2d} length {len(reported)}, traced {len(flops)} flops, {inverters} inverters, {buffers} buffers"
        if problem:
            print(f"scan_chains: FAIL {summary}: {problem}")
            failed = True
        else:
            print(f"scan_chains: pass {summary}")
    (work / "chains.txt").write_text("".join(table))
    return 3 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
