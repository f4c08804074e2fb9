#!/usr/bin/env python3
import argparse
import math
import multiprocessing
import os
import re
import sys

# The solver's vector products run faster on one thread than on many at this size.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")
import numpy  # noqa: E402

BUMP_PITCH = 50.0
PAD = 16.0
LAYER = "M9"
MACRO_MW = 1.63
MW_PER_BUMP = 4.0
# Power of the workload as the sign-off run of runs/007 measured it: each macro 1.63 mW (the specification's
# 1.5 mW and the view's leakage), the top's logic 30.0 mW on 9,983 um2 of placed cells, each tile 4.44 mW.
LOGIC_MW_PER_UM2 = 3.0e-3
TILE_MW = 4.44
# Model of the M8 and M9 mesh for choosing the map: the straps of each net, smeared over 18 um (a whole
# number of both strap pitches), on a 3 um grid at 0.401 ohm a square. The cells' own drop below M8 is
# left out, and the straps of M5 to M7 count as a uniform 0.05 um of width per um in both directions for every
# net, which also joins strap ends that pdngen trims at their last via. With the power above, the model gave
# 12.5, 8.4 and 8.7 mV for the map and layout of runs/007, where sign-off measured 15.4, 9.6 and 11.7 mV on
# VDD, VDD_SW and VSS, and its figures are scaled by those ratios.
CALIBRATION = {"VDD": 15.4 / 12.46, "VDD_SW": 9.6 / 8.40, "VSS": 11.7 / 8.67}
GRID_STEP = 3.0
SMEAR = 18.0
MESH_OHMS = 0.401
LOWER_WIDTH_PER_UM = 0.05
VOLTS = 0.7
SHARE_SLACK = 2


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
    mesh = {"M8": {}, "M9": {}}
    if "\nSPECIALNETS" in text:
        special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
        for net_text in special.split("\n    - ")[1:]:
            net = net_text.split()[0]
            for layer, width, x1, y1, x2, y2 in re.findall(
                    r"(?:ROUTED|NEW)\s+(M8|M9)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                    r"\(\s*(\S+)\s+(\S+)\s*\)", net_text):
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                x1, y1, x2, y2 = (float(value) / units for value in (x1, y1, x2, y2))
                if layer == "M9" and x1 == x2:
                    low, high = sorted((y1, y2))
                    straps.setdefault(net, []).append((x1, low, high))
                    mesh["M9"].setdefault(net, []).append((x1, low, high, float(width) / units))
                elif layer == "M8" and y1 == y2:
                    low, high = sorted((x1, x2))
                    mesh["M8"].setdefault(net, []).append((y1, low, high, float(width) / units))
    return die, components, straps, mesh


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


def site_layouts(polygon):
    # The package grid may start anywhere. Of the offsets that fit the most pads, those with the least x
    # offset put the outer columns nearest the strips' outer edges, where the macros are. The search runs on
    # each of these with its y offset in steps of 3 um, and the mesh model chooses among them.
    xs = [x for x, _ in polygon]
    ys = [y for _, y in polygon]
    layouts = {}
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
            layouts[(offset_x, offset_y)] = found
    most = max(len(found) for found in layouts.values())
    least_x = min(offset_x for (offset_x, _), found in layouts.items() if len(found) == most)
    return [found for (offset_x, offset_y), found in sorted(layouts.items())
            if len(found) == most and offset_x == least_x and offset_y % 3 == 0]


# POWER
def cell_area(components, sizes):
    area = 0.0
    for _, cell, *_ in components:
        if cell in ("asm_tile", "fakeregfile_128x64") or cell.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        if cell not in sizes:
            sys.exit(f"bump_map: no LEF size for {cell}")
        width, height = sizes[cell]
        area += width * height
    return area


def loads(components, sizes, tiles):
    # Points of load in mW for each rail. The ground returns both.
    always_on = []
    for name, cell, x, y, orient in components:
        if cell == "asm_tile" or cell.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        width, height = sizes[cell]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        power = MACRO_MW if cell == "fakeregfile_128x64" else width * height * LOGIC_MW_PER_UM2
        always_on.append((x + width / 2, y + height / 2, power))
    switched = []
    for _, x0, y0, x1, y1 in tiles:
        columns = max(1, round((x1 - x0) / GRID_STEP))
        rows = max(1, round((y1 - y0) / GRID_STEP))
        for column in range(columns):
            for row in range(rows):
                switched.append((x0 + (column + 0.5) * (x1 - x0) / columns, y0 + (row + 0.5) * (y1 - y0) / rows,
                                 TILE_MW / (columns * rows)))
    return {"VDD": always_on, "VDD_SW": switched, "VSS": always_on + switched}


def over(boxes, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for _, x0, y0, x1, y1 in boxes)


class Mesh:
    def __init__(self, polygon, straps):
        xs = [x for x, _ in polygon]
        ys = [y for _, y in polygon]
        self.x0, self.y0 = min(xs), min(ys)
        self.columns = int(math.floor((max(xs) - self.x0) / GRID_STEP)) + 1
        self.rows = int(math.floor((max(ys) - self.y0) / GRID_STEP)) + 1
        self.inside = numpy.zeros((self.columns, self.rows), dtype=bool)
        for column in range(self.columns):
            for row in range(self.rows):
                x, y = self.point(column, row)
                self.inside[column, row] = inside(polygon, min(x, max(xs) - 0.01), min(y, max(ys) - 0.01))
        self.straps = straps
        self.links = {}
        self.amps = {}

    def point(self, column, row):
        return self.x0 + column * GRID_STEP, self.y0 + row * GRID_STEP

    def node(self, x, y):
        column = min(self.columns - 1, max(0, int(round((x - self.x0) / GRID_STEP))))
        row = min(self.rows - 1, max(0, int(round((y - self.y0) / GRID_STEP))))
        return column, row

    def conductances(self, net):
        # Links along x run on M8 and links along y on M9. Each takes the width of its net's straps whose
        # centre lies within half the smear of the link and whose length covers it.
        if net in self.links:
            return self.links[net]
        xs = self.x0 + GRID_STEP * numpy.arange(self.columns)
        ys = self.y0 + GRID_STEP * numpy.arange(self.rows)
        links_x = numpy.meshgrid(xs[:-1] + GRID_STEP / 2, ys, indexing="ij")
        links_y = numpy.meshgrid(xs, ys[:-1] + GRID_STEP / 2, indexing="ij")
        along_x = self.smear(self.straps["M8"].get(net, []), *links_x)
        along_y = self.smear(self.straps["M9"].get(net, []), *links_y, vertical=True)
        along_x = (along_x / SMEAR + LOWER_WIDTH_PER_UM) * (self.inside[:-1] & self.inside[1:]) / MESH_OHMS
        along_y = (along_y / SMEAR + LOWER_WIDTH_PER_UM) * (self.inside[:, :-1] & self.inside[:, 1:]) / MESH_OHMS
        degree = numpy.zeros((self.columns, self.rows))
        degree[:-1] += along_x
        degree[1:] += along_x
        degree[:, :-1] += along_y
        degree[:, 1:] += along_y
        self.links[net] = (along_x, along_y, degree)
        return self.links[net]

    @staticmethod
    def smear(straps, x, y, vertical=False):
        along, across = (y, x) if vertical else (x, y)
        widths = numpy.zeros_like(x)
        for centre, low, high, width in straps:
            widths += width * ((along >= low) & (along <= high) & (numpy.abs(across - centre) < SMEAR / 2))
        return widths

    def currents(self, points):
        key = id(points)
        if key in self.amps:
            return self.amps[key]
        amps = numpy.zeros((self.columns, self.rows))
        for x, y, power in points:
            amps[self.node(x, y)] += power * 1e-3 / VOLTS
        self.amps[key] = amps * self.inside
        return self.amps[key]

    @staticmethod
    def apply(volts, free, along_x, along_y):
        result = numpy.zeros_like(volts)
        step = along_x * (volts[1:] - volts[:-1])
        result[:-1] -= step
        result[1:] += step
        step = along_y * (volts[:, 1:] - volts[:, :-1])
        result[:, :-1] -= step
        result[:, 1:] += step
        return result * free

    def worst_drop(self, net, amps, fixed):
        # Conjugate gradients on the free nodes, with the feed points held at the ideal supply.
        along_x, along_y, degree = self.conductances(net)
        free = self.inside & ~fixed & (degree > 0)
        scale = 1.0 / numpy.where(free, degree, 1.0)
        right = amps * free
        volts = numpy.zeros_like(right)
        residual = right.copy()
        step = residual * scale
        direction = step.copy()
        product = numpy.vdot(residual, step)
        limit = 1e-10 * numpy.vdot(right, right)
        for _ in range(20000):
            image = self.apply(direction, free, along_x, along_y)
            alpha = product / numpy.vdot(direction, image)
            volts += alpha * direction
            residual -= alpha * image
            if numpy.vdot(residual, residual) < limit:
                return float(volts.max())
            step = residual * scale
            next_product = numpy.vdot(residual, step)
            direction = step + (next_product / product) * direction
            product = next_product
        sys.exit("bump_map: the mesh model did not converge")


def assign(free, loads_by_net, straps, mesh):
    # Each net starts with a share of the sites in proportion to its current, the ground that of both
    # rails, and may end up to SHARE_SLACK sites away from it, so that no bump carries far more current than
    # in the run that the model was scaled to. The sites are first dealt by turns, each net taking the free
    # site farthest from its own bumps. Moves of one site to another net, and swaps of two sites, are then
    # kept while they lower the worst drop of the three nets in the mesh model, and after that their sum.
    # Each move is judged on the nets that it changes.
    nets = ("VDD", "VDD_SW", "VSS")
    current = {net: sum(power for *_, power in loads_by_net[net]) for net in nets}
    exact = {net: len(free) * current[net] / sum(current.values()) for net in nets}
    wanted = {net: max(1, int(exact[net])) for net in nets}
    for net in sorted(nets, key=lambda n: exact[n] - int(exact[n]), reverse=True)[:len(free) - sum(wanted.values())]:
        wanted[net] += 1
    chosen = {net: [] for net in nets}
    left = list(free)
    while left:
        net = min(nets, key=lambda n: (len(chosen[n]) / wanted[n], n))
        site = max(left, key=lambda site: (min((math.dist(site, other) for other in chosen[net]), default=1e9),
                                           -site[1], site[0]))
        chosen[net].append(site)
        left.remove(site)

    amps = {net: mesh.currents(loads_by_net[net]) for net in nets}
    fixed_of = {}

    def fixed(net, sites):
        mask = numpy.zeros_like(mesh.inside)
        for site in sites:
            if (net, site) not in fixed_of:
                fixed_of[(net, site)] = [mesh.node(x, y) for x, y in feed_points(straps, net, *site)]
            for node in fixed_of[(net, site)]:
                mask[node] = True
        return mask

    solved = {}

    def drop(net, sites):
        key = (net, frozenset(sites))
        if key not in solved:
            solved[key] = CALIBRATION[net] * mesh.worst_drop(net, amps[net], fixed(net, sites))
        return solved[key]

    def rate(drops):
        return (max(drops.values()), sum(drops.values()))

    drops = {net: drop(net, chosen[net]) for net in nets}
    better = True
    while better:
        better = False
        owner = {site: net for net in nets for site in chosen[net]}
        for site in sorted(owner):
            for net in nets:
                old = owner[site]
                if net == old or len(chosen[old]) <= wanted[old] - SHARE_SLACK \
                        or len(chosen[net]) >= wanted[net] + SHARE_SLACK:
                    continue
                trial = {old: [s for s in chosen[old] if s != site], net: chosen[net] + [site]}
                trial_drops = dict(drops, **{n: drop(n, trial[n]) for n in trial})
                if rate(trial_drops) < rate(drops):
                    chosen.update(trial)
                    drops = trial_drops
                    owner[site] = net
                    better = True
        for first in sorted(owner):
            for second in sorted(owner):
                a, b = owner[first], owner[second]
                if first >= second or a == b:
                    continue
                trial = {a: [s for s in chosen[a] if s != first] + [second],
                         b: [s for s in chosen[b] if s != second] + [first]}
                trial_drops = dict(drops, **{n: drop(n, trial[n]) for n in trial})
                if rate(trial_drops) < rate(drops):
                    chosen.update(trial)
                    drops = trial_drops
                    owner[first], owner[second] = b, a
                    better = True
    return chosen, drops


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


SEARCH = None


def search_layout(free):
    loads_by_net, straps, mesh = SEARCH
    return assign(free, loads_by_net, straps, mesh)


def main():
    parser = argparse.ArgumentParser(description="Bump map of the top on the package grid, and its feed points.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="folder for bumps.csv and power_sources.toml")
    parser.add_argument("--csv", help="committed copy of the map")
    parser.add_argument("--jobs", type=int, default=4, help="parallel searches")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    polygon, components, straps, mesh_straps = read_def(args.def_file)
    tiles = rectangles(components, sizes, "asm_tile")
    if len(tiles) != 8:
        sys.exit(f"bump_map: found {len(tiles)} tiles, expected 8")
    for net in ("VDD", "VDD_SW", "VSS"):
        if not straps.get(net):
            sys.exit(f"bump_map: no {LAYER} straps of {net} in {args.def_file}")

    loads_by_net = loads(components, sizes, tiles)
    # One search for each layout of sites, in parallel processes of one thread each.
    global SEARCH
    SEARCH = (loads_by_net, straps, Mesh(polygon, mesh_straps))
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(search_layout, site_layouts(polygon))
    chosen, drops = min(results, key=lambda result: (max(result[1].values()), sum(result[1].values())))
    free = [site for net_sites in chosen.values() for site in net_sites]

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

    summary = []
    for net in ("VDD", "VDD_SW", "VSS"):
        power = sum(p for *_, p in loads_by_net[net])
        count = len(chosen[net])
        summary.append(f"{net}: {power:.1f} mW on {count} bumps, {power / count:.2f} mW a bump "
                       f"({math.ceil(power / MW_PER_BUMP)} bumps at {MW_PER_BUMP:.0f} mW), "
                       f"{drops[net] * 1000:.1f} mV in the mesh model")
    rams = sum(1 for _, cell, *_ in components if cell == "fakeregfile_128x64")
    header = [f"# Generated by scripts/bump_map.py from {args.def_file}; do not edit.",
              f"# {len(free)} sites on the {BUMP_PITCH:.0f} um grid, {PAD:.0f} um pads, feed points on {LAYER}.",
              f"# Power: {rams} macros at {MACRO_MW} mW, logic at {LOGIC_MW_PER_UM2 * 1000:.1f} mW per 1000 um2 "
              f"of cells ({cell_area(components, sizes):.0f} um2), {TILE_MW} mW a tile.",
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
