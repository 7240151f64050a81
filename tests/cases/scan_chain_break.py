#!/usr/bin/env python3
"""Copy of a stitched xmv netlist with three broken scan chains, for the scan flush self-test."""

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "tb"))
import scan_chains  # noqa: E402


def verilog_name(bit):
    return f"{bit} " if bit.startswith("\\") else bit


def reconnect(text, instance, pin, net):
    """Point one pin of one instance at another net, in place in the netlist text."""
    match = re.search(r"(^|\s)(\\" + re.escape(instance) + r" |" + re.escape(instance) + r")\s*\(", text)
    if match is None:
        raise SystemExit(f"scan_chain_break: no instance {instance}")
    end = text.index(";", match.end())
    statement = text[match.start():end]
    changed, count = re.subn(r"\." + pin + r"\(\s*(\\\S+\s|[^()\s]+)\s*\)", f".{pin}({net})", statement)
    if count != 1:
        raise SystemExit(f"scan_chain_break: {instance} has no single pin {pin}")
    return text[:match.start()] + changed + text[end:]


def gated_flops(netlist, loads, gclk):
    """Scan flops clocked from a gated clock net, through any clock buffers."""
    flops = []
    nets = [gclk]
    while nets:
        for name, master, pin in loads.get(nets.pop(), []):
            role = scan_chains.role(master)
            if role == "scan flop" and pin == "CLK":
                flops.append(name)
            elif role in ("buffer", "inverter") and pin == "A":
                nets += netlist.instances[name][1]["Y"]
    return flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("report")
    parser.add_argument("output")
    args = parser.parse_args()

    chains = scan_chains.read_report(args.report)
    text = Path(args.netlist).read_text()
    netlist = scan_chains.Netlist(text)

    def si_net(flop):
        return verilog_name(netlist.instances[flop][1]["SI"][0])

    # a flop bypassed: its SI moves to the net on the SI of the flop before it
    bypassed = chains[3]
    position = len(bypassed) // 2
    text = reconnect(text, bypassed[position], "SI", si_net(bypassed[position - 1]))
    print(f"chain 3: {bypassed[position]} takes the SI net of {bypassed[position - 1]}, which drops out of the chain")

    # a link cut: one SI of the hclk chain tied low
    cut = chains[16]
    position = len(cut) // 2
    text = reconnect(text, cut[position], "SI", "1'b0")
    print(f"chain 16: SI of {cut[position]} tied low")

    # A clock gate held closed, which no trace of the SI links can see. We take the gate whose
    # flops lie in the fewest other chains, so that the self-test knows which chains must fail.
    chain_of = {flop: index for index, flops in chains.items() for flop in flops}
    loads = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, bits in pins.items():
            for bit in bits:
                loads.setdefault(bit, []).append((name, master, pin))
    candidates = []
    for name, (master, pins) in netlist.instances.items():
        if scan_chains.role(master) == "clock gate":
            hit = sorted({chain_of[flop] for flop in gated_flops(netlist, loads, pins["GCLK"][0]) if flop in chain_of})
            if hit and not set(hit) & {3, 16}:
                candidates.append((len(hit), name, hit))
    if not candidates:
        raise SystemExit("scan_chain_break: no clock gate clocks flops outside chains 3 and 16")
    _, gate, hit = min(candidates)
    text = reconnect(text, gate, "SE", "1'b0")
    text = reconnect(text, gate, "ENA", "1'b0")
    for index in hit:
        print(f"chain {index}: clock gate {gate} held closed, with SE and ENA tied low")

    Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
