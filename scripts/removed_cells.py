#!/usr/bin/env python3
"""Frozen-check exceptions for the cells that the recovery takes out"""

import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        print("usage: removed_cells.py CHANGES OUTPUT")
        sys.exit(2)
    changes, output = Path(sys.argv[1]), Path(sys.argv[2])
    removed = []
    for line in changes.read_text().splitlines():
        words = line.split("\t")
        if len(words) != 4:
            print(f"removed cells: FAIL, unparsed line in {changes}: {line}")
            sys.exit(1)
        if words[0] == "removed":
            removed.append(words[1])
    if not removed:
        print(f"removed cells: FAIL, {changes} names no removed cell")
        sys.exit(1)
    lines = ["# Cells of release 1.2 that the recovery takes out, for the frozen check.",
             f"# Written by scripts/removed_cells.py from the recovery's change list; {len(removed)} cells.",
             "[frozen]",
             'reason = "hold-fix cells that the recovery takes out, where every path through them keeps the hold floor"',
             "except = ["]
    lines += [f'    "{name}",' for name in sorted(removed)]
    lines.append("]")
    output.write_text("\n".join(lines) + "\n")
    print(f"removed cells: {len(removed)} written to {output}")


if __name__ == "__main__":
    main()
