#!/usr/bin/env python3
# =============================================================================
# delay_cell_table.py : delay cells by level and class
# =============================================================================
"""Tables the delay cells that scripts/delay_cells.tcl classified, by level
and by the class of the hold path that each protects. Each file holds one
corner and mode (NAME_CORNER_MODE.tsv); a cell takes the class of its worst
path at the fast corner, over both modes. Slack without is the fast hold
slack of that path less the delay of every delay cell on it; a cell is
needed where that is negative at the fast or the slow corner."""

import argparse
import csv
import re
import statistics
import sys

CLASS_ORDER = ("top port to register", "top port to partition pin", "partition pin to register",
               "register to partition pin", "register to top port", "register to memory pin",
               "register to register", "scan path")


def class_of(row):
    if row["end"] == "scan input":
        return "scan path"
    return f"{row['start']} to {row['end']}"


def read(path):
    match = re.search(r"_(slow|fast)_(func|shift)\.tsv$", path)
    if not match:
        sys.exit(f"delay cell table: {path} is not named NAME_CORNER_MODE.tsv")
    with open(path) as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if not rows:
        sys.exit(f"delay cell table: {path} holds no cells")
    return match.group(1), match.group(2), rows


def classify(paths, owner):
    cells = {}
    for path in paths:
        corner, mode, rows = read(path)
        for row in rows:
            if row["owner"] != owner:
                continue
            entry = cells.setdefault(row["cell"], {"fast": None, "slow": None, "class": None})
            if row["slack_ps"] == "-":
                continue
            without = float(row["path_without_ps"])
            if entry[corner] is None or without < entry[corner]:
                entry[corner] = without
                if corner == "fast":
                    entry["class"] = class_of(row)
    for name, entry in cells.items():
        if entry["class"] is None:
            entry["class"] = "no timed hold path"
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", help="LABEL:OWNER=FILE,FILE,... where OWNER names the level whose cells count")
    parser.add_argument("--rst", action="store_true", help="a reStructuredText table")
    arguments = parser.parse_args()

    header = ("Level", "Class", "Cells", "Needed fast", "Needed slow", "Needed", "Without, min", "Without, median")
    lines = []
    for item in arguments.levels:
        label, _, files = item.partition("=")
        level, _, owner = label.partition(":")
        cells = classify(files.split(","), owner)
        if not cells:
            sys.exit(f"delay cell table: no delay cells of {label}")
        classes = sorted({entry["class"] for entry in cells.values()},
                         key=lambda name: CLASS_ORDER.index(name) if name in CLASS_ORDER else len(CLASS_ORDER))
        for name in classes + ["all"]:
            members = [entry for entry in cells.values() if name in ("all", entry["class"])]
            fast = [entry["fast"] for entry in members if entry["fast"] is not None]
            slow = [entry["slow"] for entry in members if entry["slow"] is not None]
            needed = sum(1 for entry in members if any(entry[corner] is not None and entry[corner] < 0
                                                        for corner in ("fast", "slow")))
            lines.append((level, name, f"{len(members):,}",
                          f"{sum(1 for value in fast if value < 0):,}", f"{sum(1 for value in slow if value < 0):,}",
                          f"{needed:,}",
                          f"{min(fast):.1f}" if fast else "-", f"{statistics.median(fast):.1f}" if fast else "-"))

    widths = [max(len(str(row[i])) for row in lines + [header]) for i in range(len(header))]
    if arguments.rst:
        rule = " ".join("=" * width for width in widths)
        print(rule)
        print(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
        print(rule)
        for row in lines:
            print(" ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
        print(rule)
    else:
        for row in [header] + lines:
            print("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
