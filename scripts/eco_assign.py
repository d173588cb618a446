# =============================================================================
# eco_assign.py : patch gates onto placed spare cells
# =============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

from own_check import CheckError, read_def, read_lef_macros

SPARE_PREFIX = "spare_"
OUTPUT_PIN = "Y"


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
def def_name(verilog_name):
    """A Verilog name as the layout database spells it."""
    name = verilog_name[1:] if verilog_name.startswith("\\") else verilog_name
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def read_patch(path):
    """Cells of the mapped patch: (type, name, {pin: net})."""
    text = Path(path).read_text()
    body = re.search(r"\bmodule\s+\w+\s*\(.*?\);(.*?)\bendmodule", text, re.S)
    if not body:
        raise CheckError(f"{path}: no module")
    cells = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", body.group(1), re.S | re.M):
        kind, name, pins = match.groups()
        if kind in ("input", "output", "wire", "assign"):
            continue
        connections = dict(re.findall(r"\.(\w+)\s*\(\s*(\\?[^\s()]+)\s*\)", pins))
        if not connections:
            raise CheckError(f"{path}: cannot read the cell {name}")
        cells.append((kind, name, connections))
    if re.search(r"^\s*assign\b", body.group(1), re.M):
        raise CheckError(f"{path}: the patch holds an assign, which no spare cell can carry")
    return cells


def read_net_pins(path, wanted):
    """Instances on each wanted net of a DEF's NETS section."""
    pins = {name: [] for name in wanted}
    inside = False
    current = None
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                current = match.group(1) if match.group(1) in pins else None
            if current is not None and "+ ROUTED" not in line and not line.lstrip().startswith("NEW"):
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                    if instance != "PIN" and not re.match(r"^-?\d+$", instance):
                        pins[current].append((instance, pin))
    missing = [name for name, found in pins.items() if not found]
    if missing:
        raise CheckError(f"{path}: nets not found or without pins: {' '.join(missing[:5])}")
    return pins


# -----------------------------------------------------------------------------
# Assignment
# -----------------------------------------------------------------------------
def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def assign(cells, anchors, spares):
    """Target places by relaxation over the patch's own nets, then each gate,
    scarcest type first, takes the nearest free spare of its type."""
    nets_of = {name: [net for pin, net in connections.items()] for _, name, connections in cells}
    cells_on = {}
    for _, name, connections in cells:
        for net in connections.values():
            cells_on.setdefault(net, []).append(name)
    all_anchor_points = [point for points in anchors.values() for point in points]
    centre = (sum(point[0] for point in all_anchor_points) / len(all_anchor_points),
              sum(point[1] for point in all_anchor_points) / len(all_anchor_points))
    place = {name: centre for _, name, _ in cells}
    for _ in range(200):
        moved = {}
        for _, name, _ in cells:
            points = []
            for net in nets_of[name]:
                points.extend(anchors.get(net, []))
                points.extend(place[other] for other in cells_on.get(net, []) if other != name)
            moved[name] = (sum(point[0] for point in points) / len(points),
                           sum(point[1] for point in points) / len(points)) if points else place[name]
        place = moved

    free = {kind: dict(points) for kind, points in spares.items()}
    needed = {}
    for kind, _, _ in cells:
        needed[kind] = needed.get(kind, 0) + 1
    missing = {kind: count - len(free.get(kind, {})) for kind, count in needed.items()
               if count > len(free.get(kind, {}))}
    if missing:
        return None, missing, place
    order = sorted(cells, key=lambda cell: (len(free[cell[0]]) / needed[cell[0]], cell[1]))
    chosen = {}
    for kind, name, _ in order:
        spare, point = min(free[kind].items(), key=lambda item: (distance(item[1], place[name]), item[0]))
        chosen[name] = (spare, point)
        del free[kind][spare]
    return chosen, {}, place


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="assigns the mapped patch to spare cells")
    parser.add_argument("--def", dest="def_path", required=True, help="the base layout")
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--patch", required=True, help="the patch finder's JSON")
    parser.add_argument("--mapped", required=True, help="the patch mapped onto spare types")
    parser.add_argument("--tcl", required=True, help="the commands' data for the layout")
    parser.add_argument("--report", required=True)
    parser.add_argument("--max-distance", type=float, default=120.0,
                        help="farthest a spare may lie from its cell's target (um)")
    parser.add_argument("--barred", help="file for the types that ran short or lay too far")
    arguments = parser.parse_args()
    try:
        macros, _ = read_lef_macros(arguments.lefs.split())
        design = read_def(arguments.def_path)
        units = design["units"]

        def centre(name):
            component = design["components"].get(name)
            if component is None:
                raise CheckError(f"{arguments.def_path}: no instance {name}")
            macro = macros[component["master"]]
            return (component["x"] / units + macro["width"] / 2, component["y"] / units + macro["height"] / 2)

        patch = json.loads(Path(arguments.patch).read_text())
        cells = read_patch(arguments.mapped)
        ports = {entry["port"]: def_name(entry["net"]) for entry in patch["inputs"]}
        sinks = {entry["port"]: entry for entry in patch["rewire"]}

        # Every patch net: a base net, a new net to the rewired pins, or a new
        # net between patch cells
        net_map = {}
        for _, _, connections in cells:
            for net in connections.values():
                bare = net.lstrip("\\")
                if bare in ports:
                    net_map[net] = ports[bare]
                elif bare in sinks:
                    net_map[net] = "eco_" + re.sub(r"\W", "_", bare)
                elif net in ("1'b0", "1'b1"):
                    raise CheckError(f"the patch ties a pin to {net}, which no spare can carry")
                else:
                    net_map[net] = "eco_net" + re.sub(r"\W", "_", bare)
        undriven = [port for port in sinks if port not in {net.lstrip("\\") for _, _, c in cells for net in c.values()}]
        if undriven:
            raise CheckError(f"patch outputs without a cell: {' '.join(undriven)}")

        # Anchors: the pins of each base net, and the rewired registers
        base_pins = read_net_pins(arguments.def_path, sorted(set(ports.values())))
        anchors = {}
        for net, mapped in net_map.items():
            bare = net.lstrip("\\")
            if bare in ports:
                anchors[net] = [centre(instance) for instance, _ in base_pins[mapped]
                                if instance in design["components"]]
            elif bare in sinks:
                anchors[net] = [centre(def_name(sinks[bare]["instance"]))]

        spares = {}
        for name, component in design["components"].items():
            if name.startswith(SPARE_PREFIX) and component["master"] != "TIELOx1_ASAP7_75t_R":
                spares.setdefault(component["master"], {})[name] = centre(name)
        chosen, missing, place = assign(cells, anchors, spares)
        far = []
        if chosen is not None:
            far = [(kind, name, distance(chosen[name][1], place[name])) for kind, name, _ in cells
                   if distance(chosen[name][1], place[name]) > arguments.max_distance]
        if (far or missing) and arguments.barred:
            Path(arguments.barred).write_text(" ".join(sorted({kind for kind, _, _ in far} | set(missing))) + "\n")
        if far:
            print(f"eco assign: {len(far)} cells would lie over {arguments.max_distance} um from their targets, "
                  f"such as {far[0][1].lstrip(chr(92))} ({far[0][0]}) at {far[0][2]:.1f} um")
            sys.exit(3)

        lines = []
        if missing:
            for kind, count in sorted(missing.items()):
                lines.append(f"missing {kind} {count}")
            Path(arguments.report).write_text("\n".join(lines) + "\n")
            print("eco assign: the spares cannot carry the patch: " + ", ".join(f"{kind} {count} short"
                                                                                for kind, count in missing.items()))
            sys.exit(3)

        # Commands' data and report
        tcl = ["# Generated by scripts/eco_assign.py from the mapped patch and the base layout", ""]
        new_nets = sorted({mapped for net, mapped in net_map.items() if mapped.startswith("eco_")})
        tcl.append("set eco_new_nets {")
        tcl.extend(f"    {{{net}}}" for net in new_nets)
        tcl.append("}")
        tcl.append("set eco_cells {")
        lines.append(f"{'patch cell':<28} {'type':<22} {'spare':<28} {'target_um':>17} {'spare_um':>17} {'moved_um':>8}")
        total = 0.0
        for kind, name, connections in sorted(cells, key=lambda cell: chosen[cell[1]][0]):
            spare, point = chosen[name]
            pins = " ".join(f"{pin} {{{net_map[net]}}}" for pin, net in sorted(connections.items()))
            tcl.append(f"    {{{spare} {kind} {{{pins}}}}}")
            moved = distance(point, place[name])
            total += moved
            lines.append(f"{name.lstrip(chr(92)):<28} {kind:<22} {spare:<28} "
                         f"{place[name][0]:8.2f} {place[name][1]:8.2f} {point[0]:8.2f} {point[1]:8.2f} {moved:8.2f}")
        tcl.append("}")
        tcl.append("set eco_sinks {")
        for port, entry in sorted(sinks.items()):
            tcl.append(f"    {{{{{def_name(entry['instance'])}}} {entry['pin']} {{{net_map.get(port, net_map.get(chr(92) + port, ''))}}}"
                       f" {{{def_name(entry['old_net'])}}}}}")
        tcl.append("}")
        Path(arguments.tcl).write_text("\n".join(tcl) + "\n")

        used = {}
        for kind, name, _ in cells:
            spare = chosen[name][0]
            region = re.sub(r"\d+$", "", spare[len(SPARE_PREFIX):].split("_")[0])
            used[(kind, region)] = used.get((kind, region), 0) + 1
        lines.append("")
        lines.append(f"{'type':<22} {'region':<10} {'used':>5}")
        for (kind, region), count in sorted(used.items()):
            lines.append(f"{kind:<22} {region:<10} {count:>5}")
        lines.append("")
        lines.append(f"cells {len(cells)}, new nets {len(new_nets)}, base nets {len(set(ports.values()))}, "
                     f"rewired pins {len(sinks)}, total distance from targets {total:.1f} um")
        Path(arguments.report).write_text("\n".join(lines) + "\n")
        print(f"eco assign: {len(cells)} cells on spares, {len(new_nets)} new nets, {len(sinks)} pins rewired, "
              f"mean distance from target {total / len(cells):.1f} um")
    except CheckError as error:
        print(f"eco assign: FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
