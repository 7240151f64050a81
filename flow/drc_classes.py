#!/usr/bin/env python3
"""DRC markers of a sign-off run by rule, as a reStructuredText table"""

import argparse
import json
import re
import sys
from pathlib import Path

RULE = re.compile(r"^[A-Z][A-Z0-9]*(\.[A-Za-z0-9-]+){2,}$")
WINDOWS = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


class DrcError(Exception):
    pass


def read_run(folder):
    report_file, markers_file = folder / "report.json", folder / "drc" / "violations.txt"
    for path in (report_file, markers_file):
        if not path.is_file():
            raise DrcError(f"{path} is missing")

    try:
        drc = json.loads(report_file.read_text())["checks"]["drc"]
        stock_figure = drc["figures"]["drc_stock_markers"]["value"]
        judged_figure = drc["figures"]["drc_violations"]["value"]
        judged = {item["name"][5:] for item in drc.get("items", []) if item["name"].startswith("rule/")}
    except (ValueError, KeyError, TypeError) as error:
        raise DrcError(f"{report_file} holds no drc check with its two marker figures ({error})") from None
    windows = next((m.groups() for note in drc.get("notes", []) if (m := WINDOWS.search(note))), None)

    counts = {}
    for number, line in enumerate(markers_file.read_text().splitlines(), 1):
        fields = line.split()
        try:
            if len(fields) != 5 or not RULE.match(fields[0]):
                raise ValueError
            list(map(float, fields[1:]))
        except ValueError:
            raise DrcError(f"{markers_file}:{number}: cannot parse {line!r}") from None
        counts[fields[0]] = counts.get(fields[0], 0) + 1

    # the report's two figures, counted again from the marker file
    stock = sum(count for rule, count in counts.items() if rule not in judged)
    beyond = sum(count for rule, count in counts.items() if rule in judged)
    if (stock, beyond) != (stock_figure, judged_figure):
        raise DrcError(f"{markers_file} holds {stock} stock and {beyond} judged markers, "
                       f"{report_file} reads {stock_figure} and {judged_figure}")
    return {"counts": counts, "judged": judged, "windows": windows, "stock": stock}


def layers(rule):
    return ", ".join(rule.split(".")[:-2])


def table(runs):
    names = list(runs)
    first = runs[names[0]]
    rules = sorted({rule for run in runs.values() for rule in run["counts"]},
                   key=lambda rule: (-first["counts"].get(rule, 0), rule))
    lines = [".. list-table::", "   :header-rows: 1", "", "   * - Rule", "     - Layers"]
    lines += [f"     - {name}" for name in names]
    for rule in rules:
        mark = " (judged)" if any(rule in run["judged"] for run in runs.values()) else ""
        lines += [f"   * - ``{rule}``{mark}", f"     - {layers(rule)}"]
        lines += [f"     - {run['counts'].get(rule, 0):,}" for run in runs.values()]
    lines += ["   * - stock classes", "     -"]
    lines += [f"     - {run['stock']:,}" for run in runs.values()]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="sign-off folder, such as build/signoff/xmv")
    parser.add_argument("--name", default="count", help="column title of that folder's run")
    parser.add_argument("--before", type=Path, help="sign-off folder of an earlier run")
    parser.add_argument("--before-name", default="before", help="column title of the earlier run")
    arguments = parser.parse_args()
    if arguments.before and arguments.name == arguments.before_name:
        parser.error("the two runs need different names")

    try:
        runs = {arguments.name: read_run(arguments.folder)}
        if arguments.before:
            runs[arguments.before_name] = read_run(arguments.before)
    except (OSError, UnicodeDecodeError, DrcError) as error:
        print(f"drc_classes: FAIL {error}", file=sys.stderr)
        return 1

    sources = []
    for name, folder in zip(runs, (arguments.folder, arguments.before)):
        windows = runs[name]["windows"]
        judged = "{} of the die's {} windows".format(*windows) if windows else "every window"
        sources.append(f"{name} from {folder} ({judged})")
    print(f"Markers by rule, printed by flow/drc_classes.py: {' and '.join(sources)}.\n")
    print(table(runs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
