# =============================================================================
# utilization.py : partitions' starting and final core utilization
# =============================================================================

import argparse

from own_check import CheckError, number, read_def, read_lef_macros, read_text, run

# Specification's starting utilization in percent of the core, and the
# distance from it that the floorplan may set
STARTING_UTILIZATION_PCT = {"lane_pair": 54.0, "statistics": 52.0}
STARTING_MARGIN_POINTS = 1.0

# Fill and decaps are left out, taps count, as in the sign-off's figure
SPACER_CLASS = "CORE SPACER"


def read_outline(path):
    record = {}
    for line in read_text(path).splitlines():
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2:
            raise CheckError(f"{path}: cannot read '{line.strip()}'")
        record[fields[0]] = number(fields[1], f"{path} {fields[0]}")
    for key in ("die_width", "die_height", "cell_area"):
        if record.get(key, 0) <= 0:
            raise CheckError(f"{path}: no {key}")
    return record


def core_area(design, sites, path):
    """Bounding box of the rows, as the router takes the core."""
    if not design["rows"]:
        raise CheckError(f"{path}: no rows")
    boxes = []
    for row in design["rows"]:
        if row["site"] not in sites:
            raise CheckError(f"{path}: site {row['site']} is in no LEF")
        width, height = (round(value * design["units"]) for value in sites[row["site"]])
        boxes.append((row["x"], row["y"],
                      row["x"] + (row["across"] - 1) * row["step_x"] + width,
                      row["y"] + (row["up"] - 1) * row["step_y"] + height))
    left = min(box[0] for box in boxes)
    bottom = min(box[1] for box in boxes)
    right = max(box[2] for box in boxes)
    top = max(box[3] for box in boxes)
    return (right - left) * (top - bottom) / design["units"] ** 2


def check():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--lefs", required=True, help="the kit's LEFs, separated by spaces")
    parser.add_argument("levels", nargs="+")
    arguments = parser.parse_args()
    macros, sites = read_lef_macros(arguments.lefs.split())

    print(f"Utilization of the core: start from {arguments.build}/LEVEL/place/outline.txt (synthesized cells),"
          f" final from {arguments.build}/LEVEL/final/LEVEL.def (cells, taps and macros)")
    misses = []
    summary = []
    for level in arguments.levels:
        if level not in STARTING_UTILIZATION_PCT:
            raise CheckError(f"{level} has no starting utilization in the specification")
        target = STARTING_UTILIZATION_PCT[level]
        outline_path = f"{arguments.build}/{level}/place/outline.txt"
        def_path = f"{arguments.build}/{level}/final/{level}.def"
        outline = read_outline(outline_path)
        design = read_def(def_path)
        units = design["units"]
        core = core_area(design, sites, def_path)

        # Placed area by kind
        areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "spacers": 0.0}
        for name, component in design["components"].items():
            if component["status"] == "UNPLACED":
                raise CheckError(f"{def_path}: {name} is not placed")
            macro = macros.get(component["master"])
            if macro is None:
                raise CheckError(f"{def_path}: master {component['master']} of {name} is in no LEF")
            area = macro["width"] * macro["height"]
            if macro["class"] == SPACER_CLASS:
                areas["spacers"] += area
            elif macro["class"].startswith("BLOCK"):
                areas["macros"] += area
            elif macro["class"] == "CORE WELLTAP":
                areas["taps"] += area
            elif macro["class"].startswith("CORE"):
                areas["cells"] += area
            else:
                raise CheckError(f"{def_path}: {name} is of class {macro['class']}")

        if areas["cells"] <= 0 or areas["macros"] <= 0:
            raise CheckError(f"{def_path}: no standard cells or no macros placed")

        # The final layout must stand on the floorplan that outline.txt records
        die_width = (design["die"][2] - design["die"][0]) / units
        die_height = (design["die"][3] - design["die"][1]) / units
        if abs(die_width - outline["die_width"]) > 0.001 or abs(die_height - outline["die_height"]) > 0.001:
            raise CheckError(f"{level}: final die {die_width:.3f} x {die_height:.3f} um differs from the floorplan's"
                             f" {outline['die_width']:.3f} x {outline['die_height']:.3f} um")

        start = 100.0 * (outline["cell_area"] + areas["macros"]) / core
        final = 100.0 * (areas["cells"] + areas["taps"] + areas["macros"]) / core
        passed = abs(start - target) <= STARTING_MARGIN_POINTS
        print(f"  {level:<11} start {start:5.1f}%  final {final:5.1f}%  target {target:.0f}% +/- "
              f"{STARTING_MARGIN_POINTS:.0f} point at start  {'' if passed else 'MISS  '}"
              f"(core {core:.1f} um2, cells {outline['cell_area']:.1f} at start and {areas['cells']:.1f} final,"
              f" taps {areas['taps']:.1f}, macros {areas['macros']:.1f},"
              f" fill and decaps left out {areas['spacers']:.1f})")
        summary.append(f"{level} {start:.1f}% at start (target {target:.0f}%), {final:.1f}% final")
        if not passed:
            misses.append(f"{level} starts at {start:.1f}% against {target:.0f}%")

    if misses:
        return False, "; ".join(misses) + f" (margin {STARTING_MARGIN_POINTS:.0f} point)"
    return True, "; ".join(summary)


if __name__ == "__main__":
    run("utilization", check)
