# =============================================================================
# own_check.py : file readers and verdict line of own checks
# =============================================================================

import re
import sys
import traceback
from pathlib import Path


class CheckError(Exception):
    pass


def run(key, check):
    """Runs the check and prints its verdict line, which starts with key."""
    try:
        passed, summary = check()
    except CheckError as error:
        passed, summary = False, str(error)
    except SystemExit as error:
        passed, summary = False, f"the arguments were refused (exit {error.code})"
    except Exception as error:
        traceback.print_exc(file=sys.stdout)
        passed, summary = False, f"the check stopped: {type(error).__name__}: {error}"
    print(f"{key} {'PASS' if passed else 'FAIL'}  {summary}")
    sys.exit(0 if passed else 1)


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    return path.read_text(errors="replace")


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{what}: '{text}' is not a number") from None


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------
def read_lef_macros(paths):
    """Size (um) and class of every MACRO, from the header before its pins."""
    macros = {}
    sites = {}
    for path in paths:
        text = re.sub(r"^\s*PROPERTYDEFINITIONS\b.*?^\s*END\s+PROPERTYDEFINITIONS\b", "",
                      read_text(path), flags=re.M | re.S)
        for match in re.finditer(r"^\s*SITE\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+(\S+)\s+BY\s+(\S+)\s*;", match.group(2))
            if size:
                sites[match.group(1)] = (number(size.group(1), path), number(size.group(2), path))
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*MACRO\s+(\S+)", text, re.M)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            header = re.split(r"^\s*(?:PIN|OBS)\b", text[start:end], maxsplit=1, flags=re.M)[0]
            size = re.search(r"\bSIZE\s+(\S+)\s+BY\s+(\S+)\s*;", header)
            kind = re.search(r"\bCLASS\s+([^;]+);", header)
            if not size or not kind:
                raise CheckError(f"{path}: MACRO {name} has no SIZE or CLASS")
            macros[name] = {
                "width": number(size.group(1), f"{path} {name}"),
                "height": number(size.group(2), f"{path} {name}"),
                "class": " ".join(kind.group(1).split()),
            }
    return macros, sites


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def read_def(path):
    """Units, die, rows and components of a DEF, up to END COMPONENTS."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    design = {"units": None, "die": None, "rows": [], "components": {}}
    declared = None
    statement = ""
    in_components = False
    with path.open(errors="replace") as handle:
        for line_number, line in enumerate(handle, 1):
            stripped = line.strip()
            if not in_components:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    points = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    if len(points) != 4:
                        raise CheckError(f"{path}:{line_number}: DIEAREA is not a rectangle")
                    design["die"] = tuple(points)
                elif stripped.startswith("ROW "):
                    design["rows"].append(parse_row(path, line_number, stripped))
                elif stripped.startswith("COMPONENTS "):
                    declared = int(stripped.split()[1])
                    in_components = True
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            statement += " " + stripped
            if stripped.endswith(";"):
                name, component = parse_component(path, line_number, statement)
                design["components"][name] = component
                statement = ""
    if design["units"] is None or design["die"] is None:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    if declared is None:
        raise CheckError(f"{path}: no COMPONENTS section")
    if len(design["components"]) != declared:
        raise CheckError(f"{path}: read {len(design['components'])} of {declared} components")
    return design


def parse_row(path, line_number, text):
    match = re.match(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                     r"(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;", text)
    if not match:
        raise CheckError(f"{path}:{line_number}: cannot read the row '{text[:60]}'")
    site, x, y, across, up, step_x, step_y = match.groups()
    return {"site": site, "x": int(x), "y": int(y), "across": int(across), "up": int(up),
            "step_x": int(step_x or 0), "step_y": int(step_y or 0)}


def parse_component(path, line_number, text):
    match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*);\s*$", text)
    if not match:
        raise CheckError(f"{path}:{line_number}: cannot read the component '{text.strip()[:60]}'")
    name, master, options = match.groups()
    place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", options)
    if place and place.group(4) not in ORIENTATIONS:
        raise CheckError(f"{path}:{line_number}: {name} has orientation {place.group(4)}")
    return name, {
        "master": master,
        "status": place.group(1) if place else "UNPLACED",
        "x": int(place.group(2)) if place else None,
        "y": int(place.group(3)) if place else None,
        "orient": place.group(4) if place else None,
    }


def component_box(component, macro, units):
    """Placed outline in um; DEF places the lower-left corner of the oriented outline."""
    width, height = macro["width"], macro["height"]
    if component["orient"] in {"E", "W", "FE", "FW"}:
        width, height = height, width
    x = component["x"] / units
    y = component["y"] / units
    return (x, y, x + width, y + height)
