# =============================================================================
# spare_cells.py : spare cells by level, their reach and cost
# =============================================================================

import argparse
import gzip
import re
import sys
from pathlib import Path

import numpy

from own_check import CheckError, read_def, read_lef_macros

SPARE_PREFIX = "spare_"
SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
NOT_LOGIC = re.compile(r"^(FILLER|TAPCELL|DECAP)")


# -----------------------------------------------------------------------------
# Liberty leakage
# -----------------------------------------------------------------------------
def read_leakage(paths):
    """Leakage of every cell in nW, the mean over the states that Liberty lists."""
    scale = {"pW": 1e-3, "nW": 1.0, "uW": 1e3}
    leakage = {}
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise CheckError(f"{path} is missing")
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        unit = re.search(r"leakage_power_unit\s*:\s*\"?1?([a-zA-Z]+)\"?", text)
        if not unit or unit.group(1) not in scale:
            raise CheckError(f"{path}: no leakage unit that this script knows")
        parts = re.split(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)
        for name, body in zip(parts[1::2], parts[2::2]):
            values = [float(value) for value in
                      re.findall(r"leakage_power\s*\(\s*\)\s*\{[^}]*?\bvalue\s*:\s*\"?([\d.eE+-]+)", body)]
            if not values:
                raise CheckError(f"{path}: {name} has no leakage")
            leakage[name] = sum(values) / len(values) * scale[unit.group(1)]
    return leakage


# -----------------------------------------------------------------------------
# One level
# -----------------------------------------------------------------------------
def level_report(level, def_path, macros, leakage_by_corner):
    design = read_def(def_path)
    units = design["units"]
    spares = {}
    logic = []
    for name, component in design["components"].items():
        master = component["master"]
        if master not in macros:
            raise CheckError(f"{def_path}: {master} is in no LEF")
        if macros[master]["class"].startswith("BLOCK") or NOT_LOGIC.match(master):
            continue
        if component["x"] is None:
            raise CheckError(f"{def_path}: {name} is not placed")
        centre = (component["x"] / units + macros[master]["width"] / 2,
                  component["y"] / units + macros[master]["height"] / 2)
        if name.startswith(SPARE_PREFIX):
            spares.setdefault(master, []).append((name, centre))
        else:
            logic.append(centre)
    if not spares:
        raise CheckError(f"{def_path}: no spare cells")

    logic_points = numpy.array(logic)
    rows = []
    for master in sorted(spares, key=lambda name: (SUFFIX.sub("", name))):
        points = numpy.array([centre for _, centre in spares[master]])
        nearest = numpy.full(len(logic_points), numpy.inf)
        for start in range(0, len(logic_points), 4096):
            chunk = logic_points[start:start + 4096]
            distance = (numpy.abs(chunk[:, None, 0] - points[None, :, 0])
                        + numpy.abs(chunk[:, None, 1] - points[None, :, 1]))
            nearest[start:start + 4096] = distance.min(axis=1)
        area = macros[master]["width"] * macros[master]["height"] * len(points)
        leak = []
        for corner, leakage in leakage_by_corner:
            if master not in leakage:
                raise CheckError(f"no leakage for {master} at {corner}")
            leak.append(leakage[master] * len(points))
        rows.append((SUFFIX.sub("", master), len(points), area, leak,
                     float(numpy.mean(nearest)), float(numpy.percentile(nearest, 95)), float(nearest.max())))

    groups = {}
    for master, members in spares.items():
        for name, _ in members:
            group = name[len(SPARE_PREFIX):].split("_")[0]
            groups.setdefault(re.sub(r"\d+$", "", group), set()).add(group)
    spare_count = sum(row[1] for row in rows)
    return {"level": level, "rows": rows, "logic": len(logic), "spares": spare_count, "groups": groups}


def print_level(report, corners):
    level = report["level"]
    total = report["logic"] + report["spares"]
    share = 100.0 * report["spares"] / total
    regions = ", ".join(f"{region} {len(names)}" for region, names in sorted(report["groups"].items()))
    print(f"{level}: {report['spares']} spare cells in groups ({regions}); "
          f"{report['logic']} cells without them, {total} with them ({share:.2f}% spare)")
    leak_heads = "  ".join(f"leak_{corner}_nW" for corner, _ in corners)
    print(f"  {'type':<12} {'count':>5} {'area_um2':>9}  {leak_heads}  {'mean_um':>7} {'p95_um':>7} {'max_um':>7}")
    for name, count, area, leak, mean, p95, most in report["rows"]:
        leak_text = "  ".join(f"{value:>{len(f'leak_{corner}_nW')}.1f}" for value, (corner, _) in zip(leak, corners))
        print(f"  {name:<12} {count:>5} {area:>9.2f}  {leak_text}  {mean:>7.1f} {p95:>7.1f} {most:>7.1f}")
    area = sum(row[2] for row in report["rows"])
    leak_text = "  ".join(f"{sum(row[3][index] for row in report['rows']):.1f} nW at {corner}"
                          for index, (corner, _) in enumerate(corners))
    print(f"  total {report['spares']} cells, {area:.2f} um2, {leak_text}")


def main():
    parser = argparse.ArgumentParser(description="spare cells by level")
    parser.add_argument("--build", default="build")
    parser.add_argument("--lefs", required=True, help="the kit's LEFs, separated by spaces")
    parser.add_argument("--leakage", action="append", default=[],
                        help="CORNER=FILE FILE ..., Liberty files of one corner")
    parser.add_argument("levels", nargs="+")
    arguments = parser.parse_args()
    try:
        macros, _ = read_lef_macros(arguments.lefs.split())
        corners = []
        for entry in arguments.leakage:
            corner, _, files = entry.partition("=")
            corners.append((corner, read_leakage(files.split())))
        if not corners:
            raise CheckError("no Liberty files for leakage")
        for level in arguments.levels:
            report = level_report(level, Path(arguments.build) / level / "final" / f"{level}.def", macros, corners)
            print_level(report, corners)
    except CheckError as error:
        print(f"spare cells: FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
