#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

BUMP_PITCH = 50.0
PAD = 16.0
LAYER = "M9"
MACRO_MW = 1.5
MW_PER_BUMP = 4.0
# Until the workload's power is measured, logic is assumed to draw 2.5 mW per 1,000 um2 of placed cell
# area at 1.0625 GHz (about 1.4 W/mm2 of core at 56% utilisation), and the tile to fill its outline to 56%.
LOGIC_MW_PER_UM2 = 2.5e-3
TILE_UTILISATION = 0.56


# VIEWS
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die_text = re.search(r"DIEAREA(.*?);", text, re.S).group(1)
    die = [(float(x) / units, float(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die_text)]
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

    components = []
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for statement in section.split(";")[1:]:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        found = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        x, y, orient = (float(found.group(1)) / units, float(found.group(2)) / units, found.group(3)) if found else (None, None, None)
        components.append((words[1], words[2], x, y, orient))

    straps = {}
    if "\nSPECIALNETS" in text:
        special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
        for net_text in special.split("\n    - ")[1:]:
            net = net_text.split()[0]
            for width, x1, y1, x2, y2 in re.findall(
                    r"(?:ROUTED|NEW)\s+" + LAYER + r"\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                    r"\(\s*(\S+)\s+(\S+)\s*\)", net_text):
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                if x1 != x2:
                    continue
                low, high = sorted((float(y1) / units, float(y2) / units))
                straps.setdefault(net, []).append((float(x1) / units, low, high))
    return die, components, straps


# GEOMETRY
def inside(polygon, x, y):
    crossings = 0
    for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


def pad_fits(polygon, x, y):
    half = PAD / 2
    return all(inside(polygon, x + dx, y + dy) for dx in (-half, 0, half) for dy in (-half, 0, half))


def rectangles(components, sizes, master):
    boxes = []
    for name, cell, x, y, orient in components:
        if cell != master:
            continue
        if x is None:
            sys.exit(f"bump_map: {name} is not placed")
        width, height = sizes[cell]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((name, x, y, x + width, y + height))
    return boxes


def sites(polygon):
    xs = [x for x, _ in polygon]
    ys = [y for _, y in polygon]
    best = []
    best_gap = None
    # The package grid may start anywhere, so the offset that fits most pads wins. Among those, the one whose
    # farthest outline corner is nearest a pad wins, since the corners are where the drop is largest (the
    # first signed-off top, with the grid against the lower left, dropped most at its upper corners); ties
    # then take the smaller offset.
    for offset_x in range(int(BUMP_PITCH)):
        for offset_y in range(int(BUMP_PITCH)):
            found = []
            x = min(xs) + offset_x
            while x <= max(xs):
                y = min(ys) + offset_y
                while y <= max(ys):
                    if pad_fits(polygon, x, y):
                        found.append((x, y))
                    y += BUMP_PITCH
                x += BUMP_PITCH
            if not found:
                continue
            gap = max(min(math.dist(corner, site) for site in found) for corner in polygon)
            if len(found) > len(best) or (len(found) == len(best) and gap < best_gap - 1e-9):
                best = found
                best_gap = gap
    return best


# POWER
def estimate(components, sizes, tiles):
    rams = sum(1 for _, cell, *_ in components if cell == "fakeregfile_128x64")
    cell_area = 0.0
    for _, cell, *_ in components:
        if cell in ("asm_tile", "fakeregfile_128x64") or cell.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        if cell not in sizes:
            sys.exit(f"bump_map: no LEF size for {cell}")
        width, height = sizes[cell]
        cell_area += width * height
    tile_area = sum((x1 - x0) * (y1 - y0) for _, x0, y0, x1, y1 in tiles)
    return {
        "VDD": rams * MACRO_MW + cell_area * LOGIC_MW_PER_UM2,
        "VDD_SW": tile_area * TILE_UTILISATION * LOGIC_MW_PER_UM2,
        "rams": rams,
        "top_cell_area": cell_area,
        "tile_area": tile_area,
    }


def quotas(power, count):
    # VSS returns the current of both rails, so it takes half of the sites, and the rails share the rest in
    # proportion to their power.
    total = power["VDD"] + power["VDD_SW"]
    ground = count // 2
    switched = max(1, round((count - ground) * power["VDD_SW"] / total))
    return {"VSS": ground, "VDD_SW": switched, "VDD": count - ground - switched}


def over(boxes, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for _, x0, y0, x1, y1 in boxes)


def assign(free, wanted, tiles):
    # The switched rail feeds only the tiles, so its bumps take sites over them first. Then the other two
    # nets take turns, each taking the free site farthest from its own bumps, so that every rail is spread.
    chosen = {net: [] for net in wanted}
    free = list(free)

    def take(net, allowed):
        if not allowed:
            sys.exit(f"bump_map: no site left for {net}")
        site = max(allowed, key=lambda site: (min((math.dist(site, other) for other in chosen[net]), default=1e9),
                                              -site[1], site[0]))
        chosen[net].append(site)
        free.remove(site)

    over_tiles = [site for site in free if over(tiles, *site)]
    if len(over_tiles) < wanted["VDD_SW"]:
        sys.exit(f"bump_map: {len(over_tiles)} sites over the tiles, {wanted['VDD_SW']} wanted for VDD_SW")
    while len(chosen["VDD_SW"]) < wanted["VDD_SW"]:
        take("VDD_SW", [site for site in free if site in over_tiles])
    while any(len(chosen[net]) < wanted[net] for net in ("VDD", "VSS")):
        net = min(("VDD", "VSS"), key=lambda n: len(chosen[n]) / max(wanted[n], 1))
        take(net, free)
    return chosen


def feed_points(straps, net, x, y):
    # Feed points lie on the net's own M9 straps under the pad, along the pad's centre line and edges.
    points = []
    for strap_x, low, high in straps.get(net, []):
        if abs(strap_x - x) > PAD / 2:
            continue
        for dy in (-PAD / 2 + 1, 0.0, PAD / 2 - 1):
            if low <= y + dy <= high:
                points.append((round(strap_x, 3), round(y + dy, 3)))
    return sorted(set(points))


def main():
    parser = argparse.ArgumentParser(description="Bump map of the top on the package grid, and its feed points.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="folder for bumps.csv and power_sources.toml")
    parser.add_argument("--csv", help="committed copy of the map")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    polygon, components, straps = read_def(args.def_file)
    tiles = rectangles(components, sizes, "asm_tile")
    if len(tiles) != 8:
        sys.exit(f"bump_map: found {len(tiles)} tiles, expected 8")
    for net in ("VDD", "VDD_SW", "VSS"):
        if not straps.get(net):
            sys.exit(f"bump_map: no {LAYER} straps of {net} in {args.def_file}")

    power = estimate(components, sizes, tiles)
    free = sites(polygon)
    wanted = quotas(power, len(free))
    chosen = assign(free, wanted, tiles)

    rows = []
    sources = {}
    for net in ("VDD", "VDD_SW", "VSS"):
        for x, y in sorted(chosen[net], key=lambda site: (site[1], site[0])):
            points = feed_points(straps, net, x, y)
            if not points:
                sys.exit(f"bump_map: the {net} bump at {x}, {y} covers no {net} strap")
            sources.setdefault(net, []).extend(points)
            rows.append((net, x, y, "tile" if over(tiles, x, y) else "always-on", len(points)))
    rows.sort(key=lambda row: (-row[2], row[1]))

    need = {"VDD": power["VDD"], "VDD_SW": power["VDD_SW"], "VSS": power["VDD"] + power["VDD_SW"]}
    summary = []
    for net in ("VDD", "VDD_SW", "VSS"):
        count = len(chosen[net])
        summary.append(f"{net}: {need[net]:.1f} mW on {count} bumps, {need[net] / count:.2f} mW a bump "
                       f"({math.ceil(need[net] / MW_PER_BUMP)} bumps at {MW_PER_BUMP:.0f} mW)")
    header = [f"# Generated by scripts/bump_map.py from {args.def_file}; do not edit.",
              f"# {len(free)} sites on the {BUMP_PITCH:.0f} um grid, {PAD:.0f} um pads, feed points on {LAYER}.",
              f"# Power is an estimate until the workload is measured: {power['rams']} macros at {MACRO_MW} mW, "
              f"logic at {LOGIC_MW_PER_UM2 * 1000:.1f} mW per 1000 um2 of cells.",
              *[f"# {line}" for line in summary]]
    table = ["bump,net,x_um,y_um,over,feed_points"]
    table += [f"B{index},{net},{x:.3f},{y:.3f},{where},{points}" for index, (net, x, y, where, points) in enumerate(rows)]

    os.makedirs(args.out, exist_ok=True)
    for path in [os.path.join(args.out, "bumps.csv")] + ([args.csv] if args.csv else []):
        with open(path, "w") as out:
            out.write("\n".join(header + table) + "\n")
    with open(os.path.join(args.out, "power_sources.toml"), "w") as out:
        out.write("[power]\n")
        for net in ("VDD", "VDD_SW", "VSS"):
            points = ", ".join(f'["{LAYER}", {x}, {y}]' for x, y in sources[net])
            out.write(f"sources.{net} = [{points}]\n")
    print("\n".join(header[1:]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
