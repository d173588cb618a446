# =============================================================================
# eco_picture.py : PNG of an area with spares and changed nets marked
# =============================================================================

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

from own_check import CheckError, read_def, read_lef_macros

# Layer, fill colour, frame colour, pattern
STYLES = {
    "block":  (1, 0x203040, 0x5080a0, 0),
    "cell":   (2, 0x303030, 0x808080, 1),
    "spare":  (3, 0xe0c020, 0xe0c020, 0),
    "used":   (4, 0xff3030, 0xff3030, 0),
    "wire":   (5, 0x30ff60, 0x30ff60, 0),
}


def changed_wires(path, prefix, units):
    """Centre lines of the routed segments of the nets that begin with prefix."""
    segments = []
    inside = False
    current = False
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
                current = match.group(1).startswith(prefix)
                continue
            routed = re.search(r"(?:ROUTED|NEW)\s+\w+\s+(.*)", line) if current else None
            if not routed:
                continue
            last = None
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", routed.group(1)):
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)) if last else (int(x), int(y))
                if last is not None and point != last:
                    segments.append((last, point))
                last = point
    return [((a[0] / units, a[1] / units), (b[0] / units, b[1] / units)) for a, b in segments]


def main():
    parser = argparse.ArgumentParser(description="picture of spare cells and changed nets")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--area", required=True, help="x0 y0 x1 y1 in um")
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    parser.add_argument("--png", required=True)
    arguments = parser.parse_args()
    try:
        macros, _ = read_lef_macros(arguments.lefs.split())
        design = read_def(arguments.def_path)
        units = design["units"]
        wires = changed_wires(arguments.def_path, "eco_", units)
        used = set()
        with open(arguments.def_path, errors="replace") as handle:
            for line in handle:
                if line.lstrip().startswith("- eco_"):
                    used.update(re.findall(r"\(\s*(spare_\S+)\s+\S+\s*\)", line))
    except (CheckError, OSError) as error:
        print(f"eco picture: FAIL {error}")
        sys.exit(1)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    layers = {name: layout.layer(style[0], 0) for name, style in STYLES.items()}
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None or component["x"] is None or component["master"].startswith(("FILLER", "TAPCELL")):
            continue
        width, height = master["width"], master["height"]
        if component["orient"] in {"E", "W", "FE", "FW"}:
            width, height = height, width
        box = db.DBox(component["x"] / units, component["y"] / units,
                      component["x"] / units + width, component["y"] / units + height)
        if master["class"].startswith("BLOCK"):
            kind = "block"
        elif name.startswith("spare_"):
            kind = "used" if name in used else "spare"
        else:
            kind = "cell"
        top.shapes(layers[kind]).insert(box)
    for start, end in wires:
        top.shapes(layers["wire"]).insert(db.DPath([db.DPoint(*start), db.DPoint(*end)], 0.08))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for name, (number, fill, frame, pattern) in STYLES.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = 2 if name == "wire" else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    x0, y0, x1, y1 = (float(value) for value in arguments.area.split())
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    height = int(arguments.width * (y1 - y0) / (x1 - x0))
    view.save_image(arguments.png, arguments.width, height)
    print(f"eco picture: {arguments.png}, {len(used)} spares in use, {len(wires)} wire segments")


if __name__ == "__main__":
    main()
