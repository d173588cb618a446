#!/usr/bin/env python3
# =============================================================================
# budget_table.py : partition port budgets against flat timing
# =============================================================================
"""Reads the port tables of flat timing (ports_CORNER_MODE.txt) and prints,
for every port group of every partition instance, the budgets with the late
and early flat arrivals and the flat slacks. With --derive it also prints the
budgets that the arrivals give with the stated margins."""

import argparse
import math
import pathlib
import re
import sys

CORNERS = ("slow", "fast")
MODES = ("func", "shift")
ROW = re.compile(
    r"^(u_\S+)\s+(\S+)\s+(in|out)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)"
    r"\s+(inside|OUTSIDE|-)\s")
PERIOD = 1000.0
SETUP_UNCERTAINTY = 30.0
HOLD_UNCERTAINTY = 8.0


def number(text):
    return None if text == "-" else float(text)


def read_folder(folder):
    """{(instance, ports, corner, mode): row} from the four port tables"""
    rows = {}
    for corner in CORNERS:
        for mode in MODES:
            path = pathlib.Path(folder) / f"ports_{corner}_{mode}.txt"
            if not path.is_file():
                sys.exit(f"budget table: no file {path}")
            lines = path.read_text().splitlines()
            if not lines or not lines[0].startswith(f"flat {corner} {mode}:"):
                sys.exit(f"budget table: {path} has no summary line")
            found = 0
            for line in lines:
                match = ROW.match(line)
                if not match:
                    if line.startswith("u_") and "no timed path" not in line:
                        sys.exit(f"budget table: unread line in {path}: {line}")
                    continue
                instance, ports, direction, low, high, start, end, late, early, setup, hold, window = match.groups()
                rows[(instance, ports, corner, mode)] = {
                    "direction": direction, "min": float(low), "max": float(high),
                    "from": number(start), "to": number(end), "late": number(late), "early": number(early),
                    "setup": number(setup), "hold": number(hold), "window": window}
                found += 1
            if found == 0:
                sys.exit(f"budget table: no port rows in {path}")
    return rows


def partition_of(instance):
    return re.sub(r"_\d+$", "", instance.removeprefix("u_"))


def groups(rows):
    """Port groups in table order, with their instances"""
    order = {}
    for (instance, ports, _corner, _mode) in rows:
        order.setdefault((partition_of(instance), ports), [])
        if instance not in order[(partition_of(instance), ports)]:
            order[(partition_of(instance), ports)].append(instance)
    return order


def worst(rows, instance, ports, key, pick, modes=MODES):
    values = [rows[(instance, ports, corner, mode)][key]
              for corner in CORNERS for mode in modes
              if (instance, ports, corner, mode) in rows
              and rows[(instance, ports, corner, mode)][key] is not None]
    return pick(values) if values else None


def text(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def derive(rows, setup_margin, hold_margin):
    """Functional budgets whose window holds every instance's flat arrivals with the margins"""
    print(f"Derived functional budgets, ps. The window of arrivals runs from the earliest arrival less"
          f" {hold_margin:g} to the latest plus {setup_margin:g}, widened to whole steps: inputs min = early - margin"
          f" (down to 5), max = late + margin (up to 10); outputs min = {HOLD_UNCERTAINTY:g} - early + margin (up to 5),"
          f" max = {PERIOD:g} - {SETUP_UNCERTAINTY:g} - late - margin (down to 10).")
    print(f"{'partition':<12}{'ports':<16}{'dir':<5}{'late':>8}{'early':>8}{'min':>7}{'max':>7}"
          f"{'now min':>9}{'now max':>9}")
    for (partition, ports), instances in groups(rows).items():
        lates = [worst(rows, i, ports, "late", max, ("func",)) for i in instances]
        earlies = [worst(rows, i, ports, "early", min) for i in instances]
        late = max((value for value in lates if value is not None), default=None)
        early = min((value for value in earlies if value is not None), default=None)
        if late is None or early is None:
            print(f"{partition:<12}{ports:<16}{'':<5}{'no timed path':>16}")
            continue
        first = rows[(instances[0], ports, "slow", "func")]
        if first["direction"] == "in":
            low = math.floor((early - hold_margin) / 5) * 5
            high = math.ceil((late + setup_margin) / 10) * 10
        else:
            low = math.ceil((HOLD_UNCERTAINTY - early + hold_margin) / 5) * 5
            high = math.floor((PERIOD - SETUP_UNCERTAINTY - late - setup_margin) / 10) * 10
        print(f"{partition:<12}{ports:<16}{first['direction']:<5}{late:8.1f}{early:8.1f}{low:7d}{high:7d}"
              f"{first['min']:9.0f}{first['max']:9.0f}")


def table(before, after):
    """Per instance: budgets, worst late and early arrival and worst slacks, before and after"""
    sets = [("before", before)] + ([("after", after)] if after else [])
    head = f"{'partition':<12}{'ports':<16}{'instance':<16}{'dir':<4}"
    for name, _ in sets:
        head += f"| {name:<6}{'min':>5}{'max':>6}{'from':>7}{'to':>7}{'early':>8}{'late':>8}{'setup':>8}{'hold':>7} "
    print(head)
    outside = 0
    for (partition, ports), instances in groups(sets[-1][1]).items():
        for instance in instances:
            line = f"{partition:<12}{ports:<16}{instance:<16}"
            first = True
            for name, rows in sets:
                key = (instance, ports, "slow", "func")
                if key not in rows:
                    line += f"{'':<4}| {'':<6}{'not in this set':>63} " if first else f"| {'':<6}{'not in this set':>63} "
                    first = False
                    continue
                row = rows[key]
                if first:
                    line += f"{row['direction']:<4}"
                    first = False
                late = worst(rows, instance, ports, "late", max, ("func",))
                early = worst(rows, instance, ports, "early", min)
                setup = worst(rows, instance, ports, "setup", min, ("func",))
                hold = worst(rows, instance, ports, "hold", min)
                inside = all(rows[(instance, ports, c, m)]["window"] in ("inside", "-")
                             for c in CORNERS for m in MODES if (instance, ports, c, m) in rows)
                mark = " " if inside else "*"
                line += (f"| {'':<6}{row['min']:5.0f}{row['max']:6.0f}{text(row['from'], 0):>7}{text(row['to'], 0):>7}"
                         f"{text(early):>8}{text(late):>8}{text(setup):>8}{text(hold):>7}{mark}")
                if name == sets[-1][0] and not inside:
                    outside += 1
            print(line)
    print("Budgets (min, max) and their window of arrivals (from, to) of the functional constraints; early: earliest"
          " arrival at the pin over both corners and modes; late: latest functional arrival over slow and fast;"
          " setup: worst functional slack; hold: worst slack; * outside its window at some corner or mode.")
    return outside


def rst_table(before, after):
    """The per-instance table as a reStructuredText list table, budgets of the second set"""
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    head = ["Ports", "Instance", "Window after", "Before: early / late", "Before: setup / hold",
            "After: early / late", "After: setup / hold"]
    print("   * - " + "\n     - ".join(head))
    for (partition, ports), instances in groups(after).items():
        for instance in instances:
            key = (instance, ports, "slow", "func")
            row = after[key]
            cells = [f"``{ports}``", instance.removeprefix("u_"), f"{text(row['from'], 0)} to {text(row['to'], 0)}"]
            for rows in (before, after):
                if key not in rows:
                    cells += ["-", "-"]
                    continue
                late = worst(rows, instance, ports, "late", max, ("func",))
                early = worst(rows, instance, ports, "early", min)
                setup = worst(rows, instance, ports, "setup", min, ("func",))
                hold = worst(rows, instance, ports, "hold", min)
                cells += [f"{text(early)} / {text(late)}", f"{text(setup)} / {text(hold)}"]
            print("   * - " + "\n     - ".join(cells))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="folder of the flat port tables")
    parser.add_argument("after", nargs="?", help="folder of the flat port tables after a change")
    parser.add_argument("--derive", action="store_true", help="print the budgets that the first folder gives")
    parser.add_argument("--rst", action="store_true", help="print the per-instance table as a list table")
    parser.add_argument("--setup-margin", type=float, default=25.0)
    parser.add_argument("--hold-margin", type=float, default=10.0)
    arguments = parser.parse_args()
    before = read_folder(arguments.before)
    after = read_folder(arguments.after) if arguments.after else None
    if arguments.rst:
        if not after:
            sys.exit("budget table: --rst needs two folders")
        rst_table(before, after)
        return 0
    if arguments.derive:
        derive(before, arguments.setup_margin, arguments.hold_margin)
        print()
    outside = table(before, after)
    if outside:
        print(f"budget table: {outside} port groups lie outside their budgets")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
