#!/usr/bin/env python3
# =============================================================================
# cell_kinds.py : placed cells of a layout by kind
# =============================================================================
"""Counts the placed cells of routed DEF files by kind: delay cells, port
buffers, slew buffers of the repair, other buffers of the repair (setup,
fanout, and those in front of partition inputs), clock tree cells and logic. Physical cells (taps, fillers, decaps) and macros are left out.
The kind follows the cell's master and the name that the layout steps give
a cell they insert."""

import argparse
import re
import sys

KINDS = ("delay cells", "port buffers", "slew buffers", "other buffers", "clock cells", "logic", "total")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PORT = re.compile(r"^(input|output)\d+$")
SLEW = re.compile(r"^(load_slew|wire)\d+$")
OTHER = re.compile(r"^(rebuffer|split|fanout|hold|buffer|clone|partition_input)\d+$")
CLOCK = re.compile(r"^(clkbuf|clkload|clock_|axi_clock_delay|memory_clock)")


def kind(name, master):
    if master.startswith("HB"):
        return "delay cells"
    if CLOCK.match(name):
        return "clock cells"
    if master.startswith("BUF") and PORT.match(name):
        return "port buffers"
    if SLEW.match(name):
        return "slew buffers"
    if OTHER.match(name):
        return "other buffers"
    return "logic"


def count(path, blocks):
    counts = dict.fromkeys(KINDS, 0)
    with open(path) as file:
        text = file.read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"cell kinds: no COMPONENTS section in {path}")
    seen = 0
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M):
        seen += 1
        name, master = match.group(1).replace("\\", ""), match.group(2)
        if PHYSICAL.match(master) or master.startswith("fakeram") or master in blocks:
            continue
        counts[kind(name.split("/")[-1], master)] += 1
        counts["total"] += 1
    if seen != int(section.group(1)):
        sys.exit(f"cell kinds: {path} declares {section.group(1)} components, {seen} read")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", help="LEVEL=FILE pairs")
    parser.add_argument("--blocks", default="lane_pair statistics", help="masters of hardened partitions")
    arguments = parser.parse_args()
    print(f"{'level':<20}" + "".join(f"{kind:>15}" for kind in KINDS))
    for pair in arguments.defs:
        level, _, path = pair.partition("=")
        counts = count(path, arguments.blocks.split())
        print(f"{level:<20}" + "".join(f"{counts[kind]:>15d}" for kind in KINDS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
