#!/usr/bin/env python3
import argparse
import csv
import re
import sys

import klayout.db as db
import klayout.lay as lay

NET_COLOURS = {"VDD": 0xE8877F, "VDD_SW": 0xF2C14E, "VSS": 0x7FA7D9}
# KLayout's stipple patterns: 0 is solid, 7 a coarse diagonal hatch.
OVER_PATTERNS = {"always-on": 0, "tile": 7}
LABEL_UM = 5.0
AXIS_UM = 6.0
MARGIN_UM = 30.0
TEXT_WIDTH = 0.62


def fail(message):
    print(f"bump_picture: {message}", file=sys.stderr)
    sys.exit(1)


def read_bumps(path):
    text = open(path).read()
    found = re.search(r"(\d+(?:\.\d+)?) um pads", text)
    if not found:
        fail(f"{path} names no pad size in its header")
    pad = float(found.group(1))
    rows = list(csv.DictReader(line for line in text.splitlines() if not line.startswith("#")))
    if not rows:
        fail(f"{path} holds no bumps")
    for row in rows:
        if row["net"] not in NET_COLOURS or row["over"] not in OVER_PATTERNS:
            fail(f"bump {row['bump']}: net {row['net']} or site {row['over']} is not drawn")
    return pad, rows


# Only the header of the DEF is read, up to its die area.
def read_outline(path):
    units = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                if units is None:
                    fail(f"{path} gives its die area before its units")
                points = [db.DPoint(int(x) / units, int(y) / units)
                          for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(points) == 2:
                    return db.DPolygon(db.DBox(points[0], points[1]))
                return db.DPolygon(points)
    fail(f"{path} has no die area")


def label(shapes, text, x, y, size, halign, valign):
    item = db.DText(text, db.DTrans(db.DVector(x, y)), size, 0)
    item.halign = halign
    item.valign = valign
    shapes.insert(item)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bumps", default="flow/top/bumps.csv")
    parser.add_argument("--def", dest="def_file", default="build/top/final.def")
    parser.add_argument("--out", default="doc/images/asm_bumps.png")
    parser.add_argument("--pixels-per-um", type=float, default=2.5)
    args = parser.parse_args()

    pad, bumps = read_bumps(args.bumps)
    outline = read_outline(args.def_file)

    view = lay.LayoutView()
    layout = view.cellview(view.create_layout(True)).layout()
    layout.dbu = 0.001
    top = layout.create_cell("BUMPS")
    die_layer = layout.layer(1, 0)
    text_layer = layout.layer(2, 0)
    pad_layers = {}
    for number, net in enumerate(NET_COLOURS):
        for datatype, over in enumerate(OVER_PATTERNS):
            pad_layers[net, over] = layout.layer(10 + number, datatype)

    # OUTLINE AND PADS
    top.shapes(die_layer).insert(outline)
    for bump in bumps:
        x, y = float(bump["x_um"]), float(bump["y_um"])
        top.shapes(pad_layers[bump["net"], bump["over"]]).insert(
            db.DBox(x - pad / 2, y - pad / 2, x + pad / 2, y + pad / 2))
        label(top.shapes(text_layer), bump["bump"], x, y, LABEL_UM, db.HAlign.HAlignCenter, db.VAlign.VAlignCenter)

    # GRID COORDINATES
    box = outline.bbox()
    for x in sorted({float(bump["x_um"]) for bump in bumps}):
        label(top.shapes(text_layer), f"{x:g}", x, box.bottom - 10, AXIS_UM, db.HAlign.HAlignCenter, db.VAlign.VAlignTop)
    for y in sorted({float(bump["y_um"]) for bump in bumps}):
        label(top.shapes(text_layer), f"{y:g}", box.left - 8, y, AXIS_UM, db.HAlign.HAlignRight, db.VAlign.VAlignCenter)
    label(top.shapes(text_layer), "x, y of the pad centres in um", box.center().x, box.bottom - 24, AXIS_UM,
          db.HAlign.HAlignCenter, db.VAlign.VAlignTop)

    # LEGEND
    # One entry for each net and kind of site that the map uses, in a column right of the die.
    legend_x = box.right + 20
    legend_y = box.top - 10
    legend_right = legend_x
    used = {(bump["net"], bump["over"]) for bump in bumps}
    for net in NET_COLOURS:
        for over in OVER_PATTERNS:
            if (net, over) not in used:
                continue
            count = sum(1 for bump in bumps if bump["net"] == net and bump["over"] == over)
            top.shapes(pad_layers[net, over]).insert(db.DBox(legend_x, legend_y - pad, legend_x + pad, legend_y))
            text = f"{net}, over {'a tile' if over == 'tile' else 'the always-on area'}: {count}"
            label(top.shapes(text_layer), text, legend_x + pad + 5, legend_y - pad / 2, AXIS_UM, db.HAlign.HAlignLeft,
                  db.VAlign.VAlignCenter)
            legend_right = max(legend_right, legend_x + pad + 5 + len(text) * AXIS_UM * TEXT_WIDTH)
            legend_y -= pad + 8

    # DRAWING
    view.select_cell(top.cell_index(), 0)
    entries = [("1/0", 0xF0F0F0, 0, 0x000000)]
    for (net, over), index in pad_layers.items():
        info = layout.get_info(index)
        entries.append((f"{info.layer}/{info.datatype}", NET_COLOURS[net], OVER_PATTERNS[over], 0x303030))
    for source, fill, pattern, frame in entries:
        node = lay.LayerPropertiesNode()
        node.source = source
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    text_node = lay.LayerPropertiesNode()
    text_node.source = "2/0"
    # The text colour comes from the view's setting. The layer's frame colour would also mark each text's origin
    # with a dot, so it is the background's.
    text_node.frame_color = 0xFFFFFF
    view.insert_layer(view.end_layers(), text_node)
    for name, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                        ("text-font", "1"), ("apply-text-trans", "true"), ("text-color", "#000000")):
        view.set_config(name, value)

    # Texts count as points in a bounding box, so the legend's width is estimated from its longest line.
    drawn = (top.dbbox() + db.DPoint(legend_right, box.top)).enlarged(MARGIN_UM)
    width = int(drawn.width() * args.pixels_per_um)
    height = int(drawn.height() * args.pixels_per_um)
    view.zoom_box(drawn)
    view.max_hier()
    view.save_image(args.out, width, height)
    print(f"bump_picture: {args.out}, {len(bumps)} bumps, {width} x {height} pixels")


if __name__ == "__main__":
    main()
