# =============================================================================
# eco_wires.py : wire of a change's new nets by layer
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

from own_check import CheckError


def wires(path, prefix):
    """Length by layer (um) of the routed nets whose names begin with prefix."""
    lengths = {}
    nets = 0
    units = None
    inside = False
    current = False
    layer = None
    last = None
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                current = match.group(1).startswith(prefix)
                nets += current
                continue
            if not current:
                continue
            routed = re.search(r"(?:ROUTED|NEW)\s+(\w+)\s+(.*)", line)
            if not routed:
                continue
            layer, rest = routed.groups()
            last = None
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", rest):
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)) if last else (int(x), int(y))
                if last is not None:
                    lengths[layer] = lengths.get(layer, 0) + abs(point[0] - last[0]) + abs(point[1] - last[1])
                last = point
    if units is None:
        raise CheckError(f"{path}: no units")
    if nets == 0:
        raise CheckError(f"{path}: no net begins with {prefix}")
    return nets, {layer: length / units for layer, length in lengths.items()}


def main():
    parser = argparse.ArgumentParser(description="wire of a change's new nets by layer")
    parser.add_argument("def_path")
    parser.add_argument("--prefix", default="eco_")
    arguments = parser.parse_args()
    try:
        if not Path(arguments.def_path).is_file():
            raise CheckError(f"{arguments.def_path} is missing")
        nets, lengths = wires(arguments.def_path, arguments.prefix)
    except CheckError as error:
        print(f"eco wires: FAIL {error}")
        sys.exit(1)
    layers = ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(lengths.items()))
    print(f"eco wires: {nets} new nets, {sum(lengths.values()):.1f} um in all; by layer (um): {layers}")


if __name__ == "__main__":
    main()
