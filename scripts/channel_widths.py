# =============================================================================
# channel_widths.py : plain channels between the top's partitions
# =============================================================================

import argparse
from itertools import combinations

from own_check import CheckError, component_box, read_def, read_lef_macros, run

# Specification's limit: plain channels between partitions at most 12 um
CHANNEL_LIMIT_UM = 12.0

# Lane pair 0 stands in the north, statistics east of the column
LANE_PAIRS = [f"u_lane_pair_{index}" for index in range(4)]
STATISTICS = "u_statistics"


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def check():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--top", default="impairment_engine")
    parser.add_argument("--partitions", nargs="+", default=["lane_pair", "statistics"])
    arguments = parser.parse_args()

    def_path = f"{arguments.build}/{arguments.top}/final/{arguments.top}.def"
    lefs = [f"{arguments.build}/{name}/views/{name}.lef" for name in arguments.partitions]
    macros, _ = read_lef_macros(lefs)
    design = read_def(def_path)

    boxes = {}
    for name in LANE_PAIRS + [STATISTICS]:
        component = design["components"].get(name)
        if component is None:
            raise CheckError(f"{def_path}: no instance {name}")
        if component["status"] == "UNPLACED":
            raise CheckError(f"{def_path}: {name} is not placed")
        if component["master"] not in macros:
            raise CheckError(f"{name}: master {component['master']} is in none of {', '.join(lefs)}")
        boxes[name] = (component["master"], *component_box(component, macros[component["master"]], design["units"]))

    print(f"Channels between partitions in {def_path}, limit {CHANNEL_LIMIT_UM:.0f} um")
    for name, (master, left, bottom, right, top) in boxes.items():
        print(f"  {name:<14} {master:<11} x {left:8.3f} to {right:8.3f}  y {bottom:8.3f} to {top:8.3f} um")

    faults = []
    for first, second in combinations(boxes, 2):
        _, *a = boxes[first]
        _, *b = boxes[second]
        across = overlap(a[0], a[2], b[0], b[2])
        up = overlap(a[1], a[3], b[1], b[3])
        if across > 0 and up > 0:
            faults.append(f"{first} overlaps {second} by {across:.3f} x {up:.3f} um")

    # Stacked lane pairs, north to south
    widths = []
    for upper, lower in zip(LANE_PAIRS, LANE_PAIRS[1:]):
        _, upper_left, upper_bottom, upper_right, _ = boxes[upper]
        _, lower_left, _, lower_right, lower_top = boxes[lower]
        if overlap(upper_left, upper_right, lower_left, lower_right) <= 0:
            faults.append(f"{lower} does not stand below {upper}")
            continue
        widths.append((f"{upper} / {lower}", upper_bottom - lower_top))

    # Column to statistics, at each lane pair's height
    _, statistics_left, statistics_bottom, _, statistics_top = boxes[STATISTICS]
    for name in LANE_PAIRS:
        _, _, bottom, right, top = boxes[name]
        if overlap(bottom, top, statistics_bottom, statistics_top) <= 0:
            faults.append(f"{STATISTICS} does not face {name}")
            continue
        widths.append((f"{name} / {STATISTICS}", statistics_left - right))

    # A negative width is an overlap or a partition on the wrong side
    for name, width in widths:
        verdict = "overlap or wrong side" if width < 0 else "over" if width > CHANNEL_LIMIT_UM else ""
        print(f"  channel {name:<30} {width:8.3f} um  {verdict}".rstrip())
        if width < 0 or width > CHANNEL_LIMIT_UM:
            faults.append(f"{name} {width:.3f} um")

    if faults:
        return False, "; ".join(faults)
    values = [width for _, width in widths]
    return True, (f"{len(widths)} channels {min(values):.3f} to {max(values):.3f} um, "
                  f"limit {CHANNEL_LIMIT_UM:.0f} um, no overlap")


if __name__ == "__main__":
    run("channel_widths", check)
