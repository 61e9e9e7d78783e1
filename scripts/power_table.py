#!/usr/bin/env python3
"""Power and area tables of a routed layout"""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def fail(message):
    print(f"power table: FAIL, {message}")
    sys.exit(1)


def read_areas(lefs):
    areas = {}
    for lef in lefs:
        macro = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                areas[macro] = float(words[1]) * float(words[3])
                macro = None
    if not areas:
        fail("no cell sizes in the LEF files")
    return areas


def read_run(folder):
    folder = Path(folder)
    report = folder / "report.json"
    table = folder / "power" / "instances.tsv"
    for path in (report, table):
        if not path.is_file():
            fail(f"no {path}")
    figures = json.loads(report.read_text()).get("figures", {})
    instances = {}
    with table.open() as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                instances[row["instance"]] = (row["cell"], *(float(row[key]) * 1e3 for key in
                                              ("internal_w", "switching_w", "leakage_w", "total_w")))
            except (KeyError, ValueError):
                fail(f"{table}: unparsed row {row}")
    if not instances:
        fail(f"{table} is empty")
    return figures, instances


def read_hold_fix(path):
    cells = {}
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("Cell"):
        fail(f"{path}: no header")
    for line in lines[1:]:
        words = line.split()
        if len(words) < 6:
            fail(f"{path}: unparsed line: {line}")
        cells[words[0]] = (words[1], words[5])
    return cells


def read_changes(path):
    changes = []
    with open(path) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if len(words) != 4 or words[0] not in ("removed", "resized", "threshold", "added"):
                fail(f"{path}: unparsed line: {line.rstrip()}")
            changes.append(words)
    return changes


def flavour(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return match.group(1) if match else None


def table(title, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(title)
    print("-" * len(title))
    print()
    print(rule)
    print("  ".join(str(value).ljust(width) for value, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)))
    print(rule)
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder of the layout")
    parser.add_argument("--hold-fix-cells", required=True, help="hold-fix cell list of the layout")
    parser.add_argument("--changes", help="change list of the recovery stage")
    parser.add_argument("--after", help="sign-off run folder of the recovered layout")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    areas = read_areas(args.lef)
    figures, instances = read_run(args.run)
    hold_fix = read_hold_fix(args.hold_fix_cells)

    def area(cell):
        if cell not in areas:
            fail(f"no size for {cell}")
        return areas[cell]

    # totals
    keys = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
            "internal_power_mw", "switching_power_mw", "leakage_power_mw"]
    missing = [key for key in keys if key not in figures]
    if missing:
        fail(f"no figure {', '.join(missing)} in {args.run}")
    total = figures["power_mw"]
    table("Power at TT, sign-off workload", ["Part", "mW", "Share %"],
          [[key.replace("_power_mw", "").replace("power_mw", "total"), f"{figures[key]:.2f}",
            f"{100 * figures[key] / total:.1f}"] for key in keys])

    # hold-fix cells by cause
    causes = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, cause) in hold_fix.items():
        if name not in instances:
            fail(f"hold-fix cell {name} is not in the power table")
        _, internal, switching, leakage, power = instances[name]
        entry = causes[cause]
        entry[0] += 1
        entry[1] += area(cell)
        entry[2] += power
        entry[3] += switching
        entry[4] += leakage
    rows = [[cause, count, f"{cell_area:.1f}", f"{power:.3f}", f"{switching:.3f}", f"{leakage * 1e3:.2f}"]
            for cause, (count, cell_area, power, switching, leakage) in sorted(causes.items())]
    sums = [sum(entry[index] for entry in causes.values()) for index in range(5)]
    rows.append(["total", sums[0], f"{sums[1]:.1f}", f"{sums[2]:.3f}", f"{sums[3]:.3f}", f"{sums[4] * 1e3:.2f}"])
    table("Hold-fix cells by cause", ["Cause", "Cells", "Area um2", "Power mW", "Switching mW", "Leakage uW"],
          rows)

    # threshold mix
    mix = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, power) in instances.items():
        if cell.startswith("fakeram") or PHYSICAL.match(cell):
            continue
        kind = flavour(cell)
        if kind is None:
            fail(f"no threshold in {cell}")
        entry = mix[kind]
        entry[0] += 1
        entry[1] += area(cell)
        entry[2] += leakage
        entry[3] += power
    table("Threshold mix of the logic cells", ["Flavour", "Cells", "Area um2", "Leakage uW", "Power mW"],
          [[kind, count, f"{cell_area:.1f}", f"{leakage * 1e3:.2f}", f"{power:.3f}"]
           for kind, (count, cell_area, leakage, power) in sorted(mix.items())])

    if not args.changes:
        return
    after = read_run(args.after)[1] if args.after else {}

    # what the recovery changes
    parts = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for kind, name, start, end in read_changes(args.changes):
        if kind == "added":
            # a buffer that the recovery adds: its area and, with the recovered run, its power count against
            entry = parts["buffers added on split nets"]
            entry[0] += 1
            entry[1] -= area(end)
            if not args.after or name not in after:
                entry[4] = None
            elif entry[4] is not None:
                entry[4] -= after[name][4]
                entry[5] -= after[name][3]
            continue
        if name not in instances:
            fail(f"changed cell {name} is not in the power table")
        before_power = instances[name][4]
        before_leakage = instances[name][3]
        if kind == "removed":
            part = "hold-fix cells taken out"
            saved_area = area(start)
            after_power, after_leakage = 0.0, 0.0
        else:
            if kind != "resized":
                part = "cells moved to another threshold"
            elif area(end) > area(start):
                part = "hold-fix cells made longer"
            else:
                part = "hold-fix cells made smaller" if name in hold_fix else "other cells made smaller"
            saved_area = area(start) - area(end)
            after_power, after_leakage = (after[name][4], after[name][3]) if name in after else (None, None)
        entry = parts[part]
        entry[0] += 1
        entry[1] += saved_area
        entry[2] += before_power
        entry[3] += before_leakage
        if after_power is None:
            entry[4] = None
        elif entry[4] is not None:
            entry[4] += before_power - after_power
            entry[5] += before_leakage - after_leakage
    rows = []
    for part in ("hold-fix cells taken out", "hold-fix cells made smaller", "other cells made smaller",
                 "cells moved to another threshold", "hold-fix cells made longer", "buffers added on split nets"):
        if part not in parts:
            continue
        count, saved_area, power, leakage, saved_power, saved_leakage = parts[part]
        rows.append([part, count, f"{saved_area:.1f}", f"{power:.3f}", f"{leakage * 1e3:.2f}",
                     "not run" if saved_power is None else f"{saved_power:.3f}",
                     "not run" if saved_power is None else f"{saved_leakage * 1e3:.2f}"])
    table("Recoverable without a functional change",
          ["Part", "Cells", "Area saved um2", "Their power mW", "Their leakage uW", "Power saved mW",
           "Leakage saved uW"], rows)


if __name__ == "__main__":
    main()
