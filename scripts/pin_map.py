#!/usr/bin/env python3
import argparse
import os
import re
import sys

# Interfaces of asm_top by port name, in the order the tables list them.
GROUPS = [
    ("read link", re.compile(r"^fetch_")),
    ("result link", re.compile(r"^edit_")),
    ("configuration", re.compile(r"^axi_")),
    ("rail handshake", re.compile(r"^rail_")),
    ("clocks and resets", re.compile(r"^(clk|clk_axi|rst_n|rst_axi_n)$")),
    ("scan", re.compile(r"^scan_")),
]
EDGE_ORDER = ["notch top", "notch right", "east", "north", "west", "south",
              "notch bottom", "notch left"]


def fail(message):
    print(f"pin_map: {message}", file=sys.stderr)
    sys.exit(1)


# DEF
# Only the header and the PINS section are read, so a routed DEF is not held in memory.
def read_pins(path):
    units = None
    die = None
    pins = []
    pin = None
    in_pins = False
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
                die = points
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins:
                if words[0] == "-":
                    pin = {"name": words[1], "use": "SIGNAL", "direction": "", "shapes": []}
                    pins.append(pin)
                if pin is None:
                    continue
                found = re.search(r"\+ DIRECTION (\w+)", line)
                if found:
                    pin["direction"] = found.group(1)
                found = re.search(r"\+ USE (\w+)", line)
                if found:
                    pin["use"] = found.group(1)
                found = re.search(r"\+ LAYER (\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if found:
                    pin["shapes"].append((found.group(1), *(int(value) for value in found.groups()[1:])))
                found = re.search(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
                if found:
                    if found.group(3) != "N":
                        fail(f"pin {pin['name']} has orientation {found.group(3)}, only N is read")
                    pin["origin"] = (int(found.group(1)), int(found.group(2)))
    if units is None or die is None or not pins:
        fail(f"{path} has no units, die area or pins")

    # Shapes to absolute boxes in um
    for pin in pins:
        if "origin" not in pin:
            fail(f"pin {pin['name']} is not placed")
        x, y = pin["origin"]
        pin["boxes"] = [(layer, (x + x0) / units, (y + y0) / units, (x + x1) / units, (y + y1) / units)
                        for layer, x0, y0, x1, y1 in pin["shapes"]]
    die = [(x / units, y / units) for x, y in die]
    return die, pins


# EDGES
def inside(die, x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def die_edges(die):
    low_x = min(x for x, _ in die)
    high_x = max(x for x, _ in die)
    low_y = min(y for _, y in die)
    high_y = max(y for _, y in die)
    edges = []
    for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]):
        horizontal = y0 == y1
        if horizontal and y0 == low_y:
            name = "south"
        elif horizontal and y0 == high_y:
            name = "north"
        elif not horizontal and x0 == low_x:
            name = "west"
        elif not horizontal and x0 == high_x:
            name = "east"
        elif horizontal:
            name = "notch top" if inside(die, (x0 + x1) / 2, y0 + 0.01) else "notch bottom"
        else:
            name = "notch right" if inside(die, x0 + 0.01, (y0 + y1) / 2) else "notch left"
        edges.append({"name": name, "horizontal": horizontal, "at": y0 if horizontal else x0,
                      "low": min(x0, x1) if horizontal else min(y0, y1),
                      "high": max(x0, x1) if horizontal else max(y0, y1)})
    return edges


# The edge that a pin box lies against, the gap between them, and the pin's place along the edge.
def place_on_edge(edges, box):
    _, x0, y0, x1, y1 = box
    best = None
    for edge in edges:
        if edge["horizontal"]:
            along = (x0 + x1) / 2
            gap = max(y0 - edge["at"], edge["at"] - y1, 0.0)
        else:
            along = (y0 + y1) / 2
            gap = max(x0 - edge["at"], edge["at"] - x1, 0.0)
        outside = max(edge["low"] - along, along - edge["high"], 0.0)
        distance = gap + outside
        if best is None or distance < best[0]:
            best = (distance, edge, gap, along)
    return best[1]["name"], best[2], best[3]


# TABLES
def bus_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def bit_index(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else None


# Bit indices as runs, with a stride of two written as the even or odd bits of a run.
def bits_text(indexes):
    indexes = sorted(indexes)
    steps = {high - low for low, high in zip(indexes, indexes[1:])}
    if steps == {2}:
        return f"{indexes[0]}-{indexes[-1]} {'even' if indexes[0] % 2 == 0 else 'odd'}"
    runs = [[indexes[0], indexes[0]]]
    for index in indexes[1:]:
        if index == runs[-1][1] + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    return ", ".join(str(low) if low == high else f"{low}-{high}" for low, high in runs)


def group_of(name):
    for group, pattern in GROUPS:
        if pattern.search(name):
            return group
    return "other"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def microns(value):
    return f"{value:.3f}"


def span(values):
    return microns(min(values)), microns(max(values))


def inset_text(gaps):
    low, high = min(gaps), max(gaps)
    return microns(low) if abs(high - low) < 0.0005 else f"{microns(low)} to {microns(high)}"


def write(path, source, lines):
    # A generated include starts with a comment that names its generator and source.
    header = [f".. Generated by scripts/pin_map.py from {source}; do not edit.", ""]
    with open(path, "w") as out:
        out.write("\n".join(header + lines) + "\n")
    print(f"pin_map: {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--groups", required=True, help="table of interfaces by edge and layer")
    parser.add_argument("--buses", required=True, help="table of every bus by edge and layer")
    parser.add_argument("--supplies", required=True, help="table of the supply pins")
    args = parser.parse_args()

    die, pins = read_pins(args.def_file)
    edges = die_edges(die)
    source = os.path.relpath(args.def_file)

    signal = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["boxes"]) != 1:
            fail(f"pin {pin['name']} has {len(pin['boxes'])} shapes, one is expected")
        box = pin["boxes"][0]
        edge, gap, along = place_on_edge(edges, box)
        signal.append({"name": pin["name"], "direction": pin["direction"], "group": group_of(pin["name"]),
                       "edge": edge, "layer": box[0], "gap": gap, "along": along})

    # INTERFACES
    group_rank = {group: rank for rank, (group, _) in enumerate(GROUPS + [("other", None)])}
    collected = {}
    for pin in signal:
        collected.setdefault((pin["group"], pin["edge"], pin["layer"]), []).append(pin)
    rows = []
    for (group, edge, layer), members in sorted(collected.items(),
                                                key=lambda item: (group_rank[item[0][0]], EDGE_ORDER.index(item[0][1]),
                                                                  item[0][2])):
        low, high = span([pin["along"] for pin in members])
        rows.append((group, edge, layer, len(members), low, high, inset_text([pin["gap"] for pin in members])))
    write(args.groups, source, rst_table(
        ("Interface", "Edge", "Layer", "Pins", "From um", "To um", "Inset um"), rows))

    # BUSES
    collected = {}
    for pin in signal:
        collected.setdefault((pin["group"], bus_name(pin["name"]), pin["edge"], pin["layer"]), []).append(pin)
    rows = []
    for (group, bus, edge, layer), members in sorted(
            collected.items(), key=lambda item: (group_rank[item[0][0]], EDGE_ORDER.index(item[0][2]),
                                                 min(pin["along"] for pin in item[1]), item[0][3])):
        low, high = span([pin["along"] for pin in members])
        indexes = [bit_index(pin["name"]) for pin in members]
        bits = "" if None in indexes else bits_text(indexes)
        rows.append((bus, bits, members[0]["direction"].lower(), edge, layer, len(members), low, high))
    write(args.buses, source, rst_table(("Port", "Bits", "Dir", "Edge", "Layer", "Pins", "From um", "To um"), rows))

    # SUPPLIES
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for layer in sorted({box[0] for box in pin["boxes"]}):
            boxes = [box for box in pin["boxes"] if box[0] == layer]
            vertical = all(box[4] - box[2] > box[3] - box[1] for box in boxes)
            widths = {round((box[3] - box[1]) if vertical else (box[4] - box[2]), 3) for box in boxes}
            centres = [(box[1] + box[3]) / 2 if vertical else (box[2] + box[4]) / 2 for box in boxes]
            low, high = span(centres)
            extents = {}
            for box in boxes:
                extent = (box[2], box[4]) if vertical else (box[1], box[3])
                extents[extent] = extents.get(extent, 0) + 1
            extent_text = "; ".join(f"{count} from {microns(start)} to {microns(end)}"
                                    for (start, end), count in sorted(extents.items()))
            rows.append((pin["name"], layer, "vertical" if vertical else "horizontal", len(boxes),
                         ", ".join(microns(width) for width in sorted(widths)), low, high, extent_text))
    write(args.supplies, source, rst_table(
        ("Net", "Layer", "Straps", "Count", "Width um", "First um", "Last um", "Length"), rows))


if __name__ == "__main__":
    main()
