# =============================================================================
# power_split.py : block power with each memory counted once
# =============================================================================

import argparse
import csv
import json
import re
from pathlib import Path

from own_check import CheckError, read_text, run

PARTITIONS = {"lane_pair": 4, "statistics": 1}
TOP = "impairment_engine"
TOLERANCE_MW = 0.01


def read_report(build, level, suffix):
    """Power figures of the level's sign-off run, and its folder."""
    folder = Path(build) / "signoff" / f"{level}{suffix}"
    path = folder / "report.json"
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise CheckError(f"{path}: not JSON ({error})") from None
    if report.get("top") != level:
        raise CheckError(f"{path} is a report of {report.get('top')}, not {level}")
    power = report.get("checks", {}).get("power")
    if not isinstance(power, dict) or power.get("status") not in ("pass", "fail"):
        raise CheckError(f"{path}: the power check did not run")
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            raise CheckError(f"{path}: no figure {key}")
    return figures, folder


def read_macro_mw(limits):
    """The limits' macro_mw table: memory master to mW."""
    text = read_text(limits)
    match = re.search(r"^\s*macro_mw\s*=\s*\{([^}]*)\}", text, re.M)
    if not match:
        raise CheckError(f"{limits}: no macro_mw")
    table = {}
    for name, value in re.findall(r"(\w+)\s*=\s*([0-9.]+)", match.group(1)):
        table[name] = float(value)
    if not table:
        raise CheckError(f"{limits}: macro_mw is empty")
    return table


def memory_rows(folder, masters):
    """Count and summed power (mW) of the memories' rows in the cell table."""
    path = folder / "power" / "instances.tsv"
    count = {master: 0 for master in masters}
    total = 0.0
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    with open(path, newline="") as file:
        rows = csv.DictReader(file, delimiter="\t")
        if rows.fieldnames is None or not {"cell", "total_w"} <= set(rows.fieldnames):
            raise CheckError(f"{path}: no cell and total_w columns")
        for row in rows:
            if row["cell"] in count:
                count[row["cell"]] += 1
                try:
                    total += float(row["total_w"]) * 1e3
                except ValueError:
                    raise CheckError(f"{path}: '{row['total_w']}' is not a number") from None
    return count, total


def check():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--run-suffix", default="", help="ending of the run folders' names (_f512)")
    arguments = parser.parse_args()
    suffix = arguments.run_suffix

    # Each partition's memories: the limits' figure once, its view's rows not
    print(f"Workload power from {arguments.build}/signoff/LEVEL{suffix}, in mW. The sign-off figure holds each "
          f"memory twice, as its view's cell rows and as the limits' macro_mw.")
    print(f"  {'level':<30} {'count':>5} {'sign-off':>9} {'views':>8} {'macro_mw':>9} {'once':>9}")
    partition_once = 0.0
    partition_signoff = 0.0
    partition_views = 0.0
    for level, instances in PARTITIONS.items():
        figures, folder = read_report(arguments.build, level, suffix)
        table = read_macro_mw(Path("signoff") / f"{level}{suffix}.limits.toml")
        count, views = memory_rows(folder, table)
        spec = sum(table[master] * number for master, number in count.items())
        if abs(views + spec - figures["macro_power_mw"]) > TOLERANCE_MW:
            raise CheckError(f"{level}: memory rows {views:.3f} and macro_mw {spec:.3f} do not make "
                             f"macro_power_mw {figures['macro_power_mw']:.3f}")
        once = figures["power_mw"] - views
        print(f"  {level:<30} {instances:>5} {figures['power_mw']:9.3f} {views:8.3f} {spec:9.3f} {once:9.3f}")
        partition_once += instances * once
        partition_signoff += instances * figures["power_mw"]
        partition_views += instances * views

    # The top counts each partition with its own run's figure
    figures, _ = read_report(arguments.build, TOP, suffix)
    if abs(figures["macro_power_mw"] - partition_signoff) > TOLERANCE_MW * 5:
        raise CheckError(f"{TOP}: macro_power_mw {figures['macro_power_mw']:.3f} is not the partitions' "
                         f"{partition_signoff:.3f}")
    own = figures["power_mw"] - figures["macro_power_mw"]
    block = own + partition_once
    print(f"  {TOP + ' (own logic)':<30} {1:>5} {own:9.3f} {0:8.3f} {0:9.3f} {own:9.3f}")
    print(f"  {'block':<30} {'':>5} {figures['power_mw']:9.3f} {partition_views:8.3f} {'':>9} {block:9.3f}")
    return True, f"block {block:.1f} mW with each memory once at the limits' figure, sign-off {figures['power_mw']:.1f} mW"


if __name__ == "__main__":
    run("power_split", check)
