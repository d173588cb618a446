#!/usr/bin/env python3
# =============================================================================
# instance_widths.py : ports of separately built units against their instances
# =============================================================================
"""Check that every separately built unit has the ports its parent expects.

The partitions are synthesized and signed off alone, with their own
parameter values, and the bench builds the top alone too. For the top, each
partition that the design description names as a macro and that has a
design description of its own, and for the bench, the top: the unit is
elaborated alone and inside its parent, and every port must have the same
width in both. Every width warning on a pin of such an instance fails as
well. A unit that is not found, or an elaboration that fails, fails the
check.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile


# -----------------------------------------------------------------------------
# Memory macros as port shells, from their LEF
# -----------------------------------------------------------------------------
def lef_shell(name, lef_path):
    pins = {}
    current = None
    direction = None
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN":
                current = words[1]
                direction = None
            elif words[0] == "DIRECTION" and current:
                direction = words[1].lower()
            elif words[0] == "END" and current and len(words) > 1 and words[1] == current:
                if direction in ("input", "output"):
                    match = re.fullmatch(r"(\w+)\[(\d+)\]", current)
                    base, bit = (match.group(1), int(match.group(2))) if match else (current, None)
                    entry = pins.setdefault(base, [direction, -1])
                    if bit is not None:
                        entry[1] = max(entry[1], bit)
                current = None
    ports = []
    for base, (direction, top_bit) in pins.items():
        width = f"[{top_bit}:0] " if top_bit >= 0 else ""
        ports.append(f"    {direction} wire {width}{base}")
    return f"module {name} (\n" + ",\n".join(ports) + "\n);\nendmodule\n"


# -----------------------------------------------------------------------------
# Elaboration
# -----------------------------------------------------------------------------
def elaborate(top, files, work, label):
    output = os.path.join(work, f"{label}.json")
    command = ["verilator", "--json-only", "--json-only-output", output, "--Mdir", os.path.join(work, f"{label}_obj"),
               "-Wall", "-Wno-fatal",
               "--top-module", top] + files
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(output):
        sys.stderr.write(result.stdout + result.stderr)
        raise RuntimeError(f"elaboration of {top} ({label}) failed")
    with open(output) as handle:
        return json.load(handle), result.stderr


def walk(node, kind):
    if isinstance(node, dict):
        if node.get("type") == kind:
            yield node
        for value in node.values():
            yield from walk(value, kind)
    elif isinstance(node, list):
        for value in node:
            yield from walk(value, kind)


def port_widths(tree, module):
    types = {node["addr"]: node for node in walk(tree, "BASICDTYPE")}
    types.update({node["addr"]: node for node in walk(tree, "PACKARRAYDTYPE")})
    widths = {}
    for var in module.get("stmtsp", []):
        if var.get("type") != "VAR" or var.get("direction") not in ("INPUT", "OUTPUT"):
            continue
        dtype = types.get(var.get("dtypep"), {})
        span = dtype.get("range", "0:0")
        high, low = (int(value) for value in span.split(":"))
        widths[var["name"]] = (var["direction"].lower(), abs(high - low) + 1)
    return widths


def defining_file(name, files):
    pattern = re.compile(rf"^\s*module\s+{re.escape(name)}\b", re.MULTILINE)
    for path in files:
        with open(path) as handle:
            if pattern.search(handle.read()):
                return path
    return None


# -----------------------------------------------------------------------------
# One parent and its separately built units
# -----------------------------------------------------------------------------
def check_parent(parent, parent_files, units, work, label, failures):
    tree, warnings = elaborate(parent, parent_files, work, label)
    modules = tree["modulesp"]
    by_address = {module["addr"]: module for module in modules}
    parent_module = next((m for m in modules if m.get("origName") == parent), None)
    parent_path = defining_file(parent, parent_files)
    if parent_module is None or parent_path is None:
        failures.append(f"{label}: parent {parent} not found")
        return

    pin_lines = {}
    for cell in walk(parent_module, "CELL"):
        target = by_address.get(cell.get("modp"))
        if target is None or target.get("origName") not in units:
            continue
        for pin in cell.get("pinsp", []):
            line = int(pin["loc"].split(",")[1].split(":")[0])
            pin_lines[line] = f"{cell['name']}.{pin['name']}"

    for unit, (unit_files, unit_top) in units.items():
        alone_tree, _ = elaborate(unit_top, unit_files, work, f"{label}_{unit}")
        alone = next((m for m in alone_tree["modulesp"] if m.get("origName") == unit), None)
        variants = [m for m in modules if m.get("origName") == unit]
        if alone is None or not variants:
            failures.append(f"{label}: {unit} not found {'alone' if alone is None else 'in ' + parent}")
            continue
        alone_widths = port_widths(alone_tree, alone)
        for variant in variants:
            inside = port_widths(tree, variant)
            differ = sorted(name for name in set(alone_widths) | set(inside)
                            if alone_widths.get(name) != inside.get(name))
            for name in differ:
                failures.append(f"{label}: {unit} port {name} is {inside.get(name, ('absent', 0))[1]} bits in "
                                f"{parent} and {alone_widths.get(name, ('absent', 0))[1]} bits alone")
            print(f"{label:10} {unit:18} {len(inside):4} ports in {parent}, {len(differ)} differ from its own build")

    for line in warnings.splitlines():
        match = re.match(r"%Warning-(WIDTH\w*|PIN\w*): ([^:]+):(\d+):\d+: (.*)", line)
        if not match or os.path.abspath(match.group(2)) != os.path.abspath(parent_path):
            continue
        pin = pin_lines.get(int(match.group(3)))
        if pin:
            failures.append(f"{label}: {match.group(1)} at {pin}: {match.group(4)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="designs/impairment_engine.json")
    parser.add_argument("--lef-dir", required=True, help="folder of the memory macros' LEF")
    parser.add_argument("--work", default=None)
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)
    top = design["top"]
    files = list(dict.fromkeys(design["files"]))
    units = {}
    memories = []
    for macro in design.get("macros") or []:
        unit_design = os.path.join(os.path.dirname(arguments.design), f"{macro}.json")
        if os.path.exists(unit_design):
            with open(unit_design) as handle:
                unit = json.load(handle)
            units[macro] = (list(dict.fromkeys(unit["files"])), unit["top"])
        else:
            memories.append(macro)
    if not units:
        print(f"INSTANCE-WIDTHS FAIL: {arguments.design} names no separately built partition")
        return 1

    work = arguments.work or tempfile.mkdtemp(prefix="instance_widths_")
    os.makedirs(work, exist_ok=True)
    shells = os.path.join(work, "memory_shells.v")
    with open(shells, "w") as handle:
        for memory in memories:
            lef = os.path.join(arguments.lef_dir, f"{memory}.lef")
            if not os.path.exists(lef):
                print(f"INSTANCE-WIDTHS FAIL: no LEF for {memory} in {arguments.lef_dir}")
                return 1
            handle.write(lef_shell(memory, lef))
    units = {name: (unit_files + [shells], unit_top) for name, (unit_files, unit_top) in units.items()}

    failures = []
    try:
        check_parent(top, files + [shells], units, work, "top", failures)
        bench = design["bench"]
        check_parent(bench["top"], files + bench["files"] + [shells], {top: (files + [shells], top)},
                     work, "bench", failures)
    except (RuntimeError, KeyError, ValueError, OSError) as error:
        failures.append(f"check could not run: {error}")

    for failure in failures:
        print(f"  {failure}")
    if failures:
        print(f"INSTANCE-WIDTHS FAIL: {len(failures)} problems")
        return 1
    print("INSTANCE-WIDTHS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
