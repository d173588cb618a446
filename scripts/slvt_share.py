# =============================================================================
# slvt_share.py : SLVT share of each level's final netlist
# =============================================================================

import argparse
import re
from collections import Counter

from own_check import CheckError, read_text, run

# Specification's limit: SLVT at most 28% of cells
SLVT_LIMIT_PCT = 28.0

# Partition instances in the assembled block, as the plan places them
PARTITION_INSTANCES = {"lane_pair": 4, "statistics": 1}

STANDARD_CELL = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<flavour>SL|L|R)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MEMORY = re.compile(r"^fake(ram|regfile)\w*$")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
                "assign", "parameter", "localparam", "defparam", "wand", "wor"}
IDENTIFIER = r"(?:[A-Za-z_][\w$]*|@\d+@)"
INSTANCE = re.compile(rf"^({IDENTIFIER})\s*(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*(?:\[[^\]]*\]\s*)?\(.*\)$", re.S)


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
def read_modules(path):
    """Instance masters of each module, counted."""
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    # Escaped names may hold ';' or '(', so they are set aside first
    escaped = []

    def hide(match):
        escaped.append(match.group(0)[1:])
        return f" @{len(escaped) - 1}@ "
    text = re.sub(r"\\\S+", hide, text)

    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)(\s*[(;#].*?)\bendmodule\b", text, re.S):
        name = match.group(1)
        if name.startswith("@"):
            name = escaped[int(name.strip("@"))]
        masters = Counter()
        for statement in match.group(2).split(";")[1:]:
            statement = statement.strip()
            if not statement or statement.split()[0] in DECLARATIONS:
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise CheckError(f"{path}: module {name}: cannot read '{' '.join(statement.split())[:70]}'")
            master = instance.group(1)
            if master.startswith("@"):
                master = escaped[int(master.strip("@"))]
            masters[master] += 1
        modules[name] = masters
    if not modules:
        raise CheckError(f"{path}: no module")
    return modules


def count_cells(level, modules, blocks):
    """Standard cells of one module by flavour, with its physical-only cells and partitions."""
    counts = {"SL": 0, "L": 0, "R": 0, "physical": 0, "blocks": Counter()}
    if level not in modules:
        raise CheckError(f"module {level} is not in its netlist")

    def walk(module, times, depth):
        if depth > 32:
            raise CheckError(f"module {level}: hierarchy deeper than 32 levels")
        # Memories are not standard cells and are passed over
        for master, count in modules[module].items():
            cell = STANDARD_CELL.match(master)
            if cell and PHYSICAL_ONLY.match(cell.group("base")):
                counts["physical"] += count * times
            elif cell:
                counts[cell.group("flavour")] += count * times
            elif master in modules:
                walk(master, count * times, depth + 1)
            elif master in blocks:
                counts["blocks"][master] += count * times
            elif not MEMORY.match(master):
                raise CheckError(f"module {module}: master {master} is neither a kit cell, a memory nor a partition")
    walk(level, 1, 0)
    return counts


def share(name, counts):
    cells = counts["SL"] + counts["L"] + counts["R"]
    if cells == 0:
        raise CheckError(f"{name} holds no standard cell")
    return cells, 100.0 * counts["SL"] / cells


def line(name, counts):
    cells, percent = share(name, counts)
    return (f"  {name:<20} {percent:5.1f}%  SLVT {counts['SL']:>6}  LVT {counts['L']:>6}  RVT {counts['R']:>7}"
            f"  of {cells:>7} cells")


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------
def check():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("levels", nargs="+")
    arguments = parser.parse_args()

    counts = {}
    for level in arguments.levels:
        modules = read_modules(f"{arguments.build}/{level}/final/{level}.v")
        counts[level] = count_cells(level, modules, set(arguments.levels) - {level})

    print(f"SLVT share of standard cells in {arguments.build}/LEVEL/final/LEVEL.v, limit {SLVT_LIMIT_PCT:.0f}%")
    for level in arguments.levels:
        print(line(level, counts[level]))

    # Assembled block: the top's own cells and its partitions' netlists
    tops = [level for level in arguments.levels if counts[level]["blocks"]]
    if len(tops) != 1:
        raise CheckError(f"{len(tops)} netlists instantiate partitions; one top is needed for the block")
    top = tops[0]
    found = dict(counts[top]["blocks"])
    if found != PARTITION_INSTANCES:
        raise CheckError(f"{top} holds partitions {found}, the plan places {PARTITION_INSTANCES}")
    block = {"SL": 0, "L": 0, "R": 0}
    for level in [top] + list(found):
        times = found.get(level, 1)
        for flavour in block:
            block[flavour] += counts[level][flavour] * times
    block_counts = dict(block, physical=0, blocks=Counter())
    parts = " + ".join(f"{times} x {level}" for level, times in found.items())
    print(line("block", block_counts) + f"  ({parts} + {top}'s own)")

    physical = {level: counts[level]["physical"] for level in arguments.levels}
    print(f"  physical-only cells (TAPCELL, FILLER, DECAP) left out: "
          + ", ".join(f"{level} {count}" for level, count in physical.items()))

    figures = {name: share(name, level_counts)[1] for name, level_counts in counts.items()}
    figures["block"] = share("block", block_counts)[1]
    over = [f"{name} {percent:.1f}%" for name, percent in figures.items() if percent > SLVT_LIMIT_PCT]
    if over:
        return False, f"over {SLVT_LIMIT_PCT:.0f}%: {', '.join(over)}"
    highest = max(figures, key=figures.get)
    return True, (f"highest {figures[highest]:.1f}% ({highest}), block {figures['block']:.1f}%, "
                  f"limit {SLVT_LIMIT_PCT:.0f}%")

if __name__ == "__main__":
    run("slvt_share", check)
