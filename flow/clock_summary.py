#!/usr/bin/env python3
"""Clock figures by corner from flow/clock_report.tcl: skew, insertion delay and port-register spread."""
import re
import sys
from pathlib import Path


def latency_table(log_text):
    """Latency and skew of each clock's rising edge from report_clock_latency."""
    figures = {}
    for block in re.split(r"^Clock ", log_text, flags=re.M)[1:]:
        name = block.split()[0]
        rise = block.split("fall -> fall")[0]
        latency = re.search(r"^\s*([-\d.]+)\s+([-\d.]+) latency$", rise, re.M)
        skew = re.search(r"^\s*([-\d.]+) skew$", rise, re.M)
        if latency and skew:
            figures[name] = (float(latency.group(1)), float(latency.group(2)), float(skew.group(1)))
    return figures


def main(reports):
    failed = False
    if not reports:
        print("clock_summary: FAIL no clock report given")
        return 1
    print(f"{'corner':6} {'clock':5} {'latency min':>11} {'latency max':>11} {'skew':>6} "
          f"{'port regs':>9} {'mean':>7} {'spread':>7}")
    print("mean: over every register; spread: the port registers' largest distance from it (ps)")
    for report in map(Path, reports):
        corner = re.search(r"clock_(\w+)\.rpt$", report.name).group(1)
        log = report.with_suffix(".log")
        if not report.exists() or not log.exists():
            print(f"clock_summary: {report} or {log} is missing")
            return 1
        figures = latency_table(log.read_text())
        arrivals = {}
        means = {}
        for line in report.read_text().splitlines():
            if line.startswith("#"):
                continue
            if line.startswith("mean "):
                _, clock, time, count = line.split()
                means[clock] = float(time)
                continue
            side, clock, early, late, pin = line.split()
            arrivals.setdefault(clock, {})[pin] = (float(early) + float(late)) / 2
        for clock in ("clk", "hclk"):
            if clock not in figures or clock not in arrivals or clock not in means:
                print(f"clock_summary: no figures for {clock} at {corner}")
                failed = True
                continue
            low, high, skew = figures[clock]
            times = list(arrivals[clock].values())
            centre = means[clock]
            spread = max(abs(t - centre) for t in times)
            print(f"{corner:6} {clock:5} {low:11.1f} {high:11.1f} {skew:6.1f} "
                  f"{len(times):9d} {centre:7.1f} {spread:7.1f}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
