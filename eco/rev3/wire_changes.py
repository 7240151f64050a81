#!/usr/bin/env python3
"""Nets whose wires differ between an ECO's start and final DEF, split by whether the ECO's
script routed them (its rerouted_nets.txt) or the router changed them as neighbours.

usage: wire_changes.py START.def FINAL.def ROUTED_NETS.txt
"""
import re
import sys


def nets(path):
    found, name, parts, inside = {}, None, [], False
    with open(path) as text:
        for line in text:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            line = line.strip()
            if line.startswith("- "):
                if name:
                    found[name] = " ".join(parts)
                name = line.split()[1]
                parts = [line[len(name) + 2:]]
            else:
                parts.append(line)
    if name:
        found[name] = " ".join(parts)
    if not found:
        sys.exit(f"wire_changes: FAIL {path} has no NETS section")
    return found


def wires(entry):
    index = entry.find("+ ROUTED")
    return entry[index:] if index >= 0 else ""


def main():
    start_file, final_file, routed_file = sys.argv[1:4]
    start, final = nets(start_file), nets(final_file)
    routed = {line.strip() for line in open(routed_file) if line.strip()}
    if not routed:
        sys.exit(f"wire_changes: FAIL {routed_file} names no net")
    changed = sorted(name for name in final if name in start and wires(start[name]) != wires(final[name]))
    added = sorted(name for name in final if name not in start)
    removed = sorted(name for name in start if name not in final)
    neighbours = [name for name in changed if name not in routed]
    print(f"wire_changes: {len(changed)} nets with other wires, {len(added)} new, {len(removed)} removed;"
          f" {len(changed) + len(added) - len(neighbours)} routed by the ECO, {len(neighbours)} changed by the router as neighbours")
    for name in neighbours:
        print(f"neighbour {name}")
    for name in removed:
        print(f"removed {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
