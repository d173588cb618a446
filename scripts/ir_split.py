# =============================================================================
# ir_split.py : static IR drop of each level against its share
# =============================================================================

import argparse
import hashlib
import json
import re
from pathlib import Path

from own_check import CheckError, run

# Specification's limits in percent of the supply, per rail: 3% for the
# block, shared out as 2% for the top and 1% for each partition
BLOCK_LIMIT_PCT = 3.0
SHARE_PCT = {"lane_pair": 1.0, "statistics": 1.0, "impairment_engine": 2.0}
TOP = "impairment_engine"

RAILS = ("VDD", "VSS")
DROP = re.compile(r"^\s*(\d+(?:\.\d+)?)\s*%")


def read_drops(build, level, suffix, layout):
    """Drop per rail from the sign-off command's report of the level."""
    path = Path(build) / "signoff" / f"{level}{suffix}" / "report.json"
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CheckError(f"{path}: not JSON ({error})") from None
    if report.get("top") != level:
        raise CheckError(f"{path} is a report of {report.get('top')}, not {level}")
    if "ir" in report.get("not_run", []):
        raise CheckError(f"{path}: the ir check did not run")
    ir = report.get("checks", {}).get("ir")
    if not isinstance(ir, dict) or ir.get("status") not in ("pass", "fail"):
        status = ir.get("status") if isinstance(ir, dict) else "absent"
        raise CheckError(f"{path}: the ir check did not run (status {status})")

    drops = {}
    for rail in RAILS:
        items = [item for item in ir.get("items", []) if item.get("name") == f"drop/{rail}"]
        if len(items) != 1:
            raise CheckError(f"{path}: {len(items)} items drop/{rail} in the ir check")
        match = DROP.match(items[0].get("text", ""))
        if not match:
            raise CheckError(f"{path}: cannot read drop/{rail} '{items[0].get('text', '')[:50]}'")
        drops[rail] = float(match.group(1))

    # A report made on another layout does not stand for this one
    note = ""
    current = Path(build) / Path(layout).relative_to("build")
    recorded = report.get("inputs", {}).get(layout)
    if recorded is None:
        note = f"report names no {layout}"
    elif not current.is_file():
        note = f"{current} is missing"
    elif recorded != hashlib.sha256(current.read_bytes()).hexdigest():
        note = f"report made on another {layout}"
    return drops, note


def check():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--run-suffix", default="", help="ending of the run folders' names (_f512)")
    parser.add_argument("--top-layout", default=f"build/{TOP}/final/{TOP}.def",
                        help="the top's DEF that its report must name")
    arguments = parser.parse_args()

    print(f"Static IR drop per rail from {arguments.build}/signoff/LEVEL{arguments.run_suffix}/report.json, "
          f"in percent of the supply")
    drops = {}
    misses = []
    for level, share in SHARE_PCT.items():
        try:
            layout = arguments.top_layout if level == TOP else f"build/{level}/final/{level}.def"
            drops[level], note = read_drops(arguments.build, level, arguments.run_suffix, layout)
        except CheckError as error:
            misses.append(str(error))
            print(f"  {level:<32} no figures: {error}")
            continue
        if note:
            misses.append(f"{level}: {note}")
        over = [rail for rail in RAILS if drops[level][rail] > share]
        misses += [f"{level} {rail} {drops[level][rail]:.2f}% over its {share:.0f}%" for rail in over]
        figures = "  ".join(f"{rail} {drops[level][rail]:6.3f}%" for rail in RAILS)
        tags = "  ".join(tag for tag in ("MISS" if over else "", note) if tag)
        print(f"  {level:<32} {figures}  share {share:.0f}%  {tags}".rstrip())

    # The drops of the levels add along the supply path
    sums = {}
    for partition in SHARE_PCT:
        if partition == TOP:
            continue
        if TOP not in drops or partition not in drops:
            misses.append(f"no sum of {TOP} and {partition}")
            continue
        sums[partition] = {rail: drops[TOP][rail] + drops[partition][rail] for rail in RAILS}
        over = [rail for rail in RAILS if sums[partition][rail] > BLOCK_LIMIT_PCT]
        misses += [f"{TOP} + {partition} {rail} {sums[partition][rail]:.2f}% over {BLOCK_LIMIT_PCT:.0f}%"
                   for rail in over]
        figures = "  ".join(f"{rail} {sums[partition][rail]:6.3f}%" for rail in RAILS)
        print(f"  {TOP + ' + ' + partition:<32} {figures}  limit {BLOCK_LIMIT_PCT:.0f}%  "
              f"{'MISS' if over else ''}".rstrip())

    if misses:
        return False, "; ".join(misses)
    worst = max(value for rails in sums.values() for value in rails.values())
    return True, f"every level within its share, worst sum {worst:.2f}% against {BLOCK_LIMIT_PCT:.0f}%"

if __name__ == "__main__":
    run("ir_split", check)
