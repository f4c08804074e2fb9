#!/usr/bin/env python3
import argparse
import re
import sys


# GEOMETRY
# Boxes are (x0, y0, x1, y1) in database units, so that every edge compares exactly.
def area(box):
    return max(0, box[2] - box[0]) * max(0, box[3] - box[1])


def overlap(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def polygon_boxes(points):
    # Horizontal slabs of a rectilinear polygon, by crossings of its vertical edges, joined where a slab
    # continues the one below with the same span.
    edges = [(points[i], points[(i + 1) % len(points)]) for i in range(len(points))]
    verticals = [(a[0], min(a[1], b[1]), max(a[1], b[1])) for a, b in edges if a[0] == b[0]]
    levels = sorted({y for _, y in points})
    boxes = []
    for low, high in zip(levels, levels[1:]):
        xs = sorted(x for x, y0, y1 in verticals if y0 <= low and high <= y1)
        for x0, x1 in zip(xs[0::2], xs[1::2]):
            joined = next((i for i, box in enumerate(boxes) if box[0] == x0 and box[2] == x1 and box[3] == low), None)
            if joined is None:
                boxes.append((x0, low, x1, high))
            else:
                boxes[joined] = (x0, boxes[joined][1], x1, high)
    return boxes


def subtract(box, holes):
    # The box less the holes, as horizontal bands, with bands of the same span joined.
    holes = [hole for hole in (overlap(box, hole) for hole in holes) if area(hole) > 0]
    levels = sorted({box[1], box[3]} | {hole[1] for hole in holes} | {hole[3] for hole in holes})
    pieces = []
    for low, high in zip(levels, levels[1:]):
        covered = sorted((hole[0], hole[2]) for hole in holes if hole[1] <= low and high <= hole[3])
        x = box[0]
        spans = []
        for x0, x1 in covered:
            if x0 > x:
                spans.append((x, x0))
            x = max(x, x1)
        if x < box[2]:
            spans.append((x, box[2]))
        for x0, x1 in spans:
            joined = next((i for i, piece in enumerate(pieces)
                           if piece[0] == x0 and piece[2] == x1 and piece[3] == low), None)
            if joined is None:
                pieces.append((x0, low, x1, high))
            else:
                pieces[joined] = (x0, pieces[joined][1], x1, high)
    return pieces


# INPUTS
def read_outline(path):
    units = None
    with open(path) as design:
        for line in design:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                units = int(found.group(1))
            if line.lstrip().startswith("DIEAREA"):
                numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                points = list(zip(numbers[0::2], numbers[1::2]))
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
                return units, points
    raise SystemExit(f"abstract_outline: no DIEAREA in {path}")


# Per routing layer, the width and the largest spacing of its table: the obstructions are wide shapes,
# and a wire beside a wide shape needs the wide spacing.
def read_layers(path, units):
    layers = {}
    layer = None
    table = False
    with open(path) as tech:
        for line in tech:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "TYPE" and layer and words[1] == "ROUTING":
                layers[layer] = {"width": 0, "spacing": 0}
            elif layer in layers and words[0] == "WIDTH" and not table and len(words) == 3:
                layers[layer]["width"] = round(float(words[1]) * units)
            elif layer in layers and words[0] == "SPACING" and len(words) == 3:
                layers[layer]["spacing"] = max(layers[layer]["spacing"], round(float(words[1]) * units))
            elif layer in layers and words[0] == "SPACINGTABLE":
                table = True
            elif table and words[0] == "WIDTH":
                values = [round(float(v) * units) for v in words[2:] if v != ";"]
                layers[layer]["spacing"] = max([layers[layer]["spacing"]] + values)
            if table and ";" in words:
                table = False
            if words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
    return layers


def read_abstract(path, units):
    lines = open(path).read().splitlines()
    start = next(i for i, line in enumerate(lines) if line.startswith("MACRO "))
    name = lines[start].split()[1]
    size = next(line for line in lines if line.strip().startswith("SIZE"))
    width, height = (round(float(v) * units) for v in re.findall(r"[\d.]+", size)[:2])
    obs = next(i for i, line in enumerate(lines) if line.strip() == "OBS")
    obs_end = next(i for i in range(obs, len(lines)) if lines[i].strip() == "END")
    obstructions = {}
    layer = None
    for line in lines[obs + 1:obs_end]:
        words = line.replace(";", " ").split()
        if words[0] == "LAYER":
            layer = words[1]
            obstructions[layer] = []
        elif words[0] == "RECT":
            obstructions[layer].append(tuple(round(float(v) * units) for v in words[1:5]))
    pins = []
    for found in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", "\n".join(lines[:obs]), flags=re.S | re.M):
        body = found.group(2)
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        for layer_name, rects in re.findall(r"LAYER (\S+) ;\n((?:\s*RECT [^\n]*\n?)+)", body):
            for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", rects):
                pins.append((found.group(1), layer_name, tuple(round(float(v) * units) for v in rect)))
    return {"name": name, "width": width, "height": height, "lines": lines, "obs": (obs, obs_end),
            "obstructions": obstructions, "pins": pins}


# LAYOUT NEAR THE PINS
# Every wire, via and patch of another net in the routed DEF that reaches into a slot, so that a slot never
# hides metal of the block. Wires are as wide as their layer (the clock rule only widens their spacing) and
# vias take their shapes from the technology LEF or the DEF's own VIAS.
TOKEN = re.compile(r"\(|\)|[^\s()]+")


def read_vias(tech_path, def_path, units):
    vias = {}
    name = None
    layer = None
    with open(tech_path) as tech:
        for line in tech:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) >= 2:
                name = words[1]
                vias[name] = []
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT":
                vias[name].append((layer, tuple(round(float(v) * units) for v in words[1:5])))
            elif name and words[0] == "END":
                name = None
    section = False
    with open(def_path) as design:
        for line in design:
            if line.startswith("VIAS"):
                section = True
                continue
            if line.startswith("END VIAS"):
                break
            if not section or not line.strip().startswith("-"):
                continue
            words = line.split()
            shapes = [(layer, (int(a), int(b), int(c), int(d))) for layer, a, b, c, d in
                      re.findall(r"RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            rule = re.search(r"CUTSIZE\s+(\d+)\s+(\d+).*LAYERS\s+(\S+)\s+\S+\s+(\S+).*CUTSPACING\s+(\d+)\s+(\d+)"
                             r".*ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+).*ROWCOL\s+(\d+)\s+(\d+)", line)
            if rule:
                cut_x, cut_y, bottom, top, space_x, space_y, bx, by, tx, ty, rows, columns = rule.groups()
                cut_x, cut_y, space_x, space_y = int(cut_x), int(cut_y), int(space_x), int(space_y)
                rows, columns = int(rows), int(columns)
                half_x = (columns * cut_x + (columns - 1) * space_x) / 2
                half_y = (rows * cut_y + (rows - 1) * space_y) / 2
                for layer, ex, ey in ((bottom, int(bx), int(by)), (top, int(tx), int(ty))):
                    half = (round(half_x + ex), round(half_y + ey))
                    shapes.append((layer, (-half[0], -half[1], half[0], half[1])))
            vias[words[1]] = shapes
    return vias


def foreign_metal(path, slots, pin_nets, layers, vias, units):
    cell = 2 * units
    buckets = {}
    for layer, items in slots.items():
        for box, pin in items:
            for ix in range(box[0] // cell, box[2] // cell + 1):
                for iy in range(box[1] // cell, box[3] // cell + 1):
                    buckets.setdefault((layer, ix, iy), []).append((box, pin))
    found = []

    def probe(layer, box, net):
        if layer not in slots:
            return
        for ix in range(box[0] // cell, box[2] // cell + 1):
            for iy in range(box[1] // cell, box[3] // cell + 1):
                for slot, pin in buckets.get((layer, ix, iy), ()):
                    if pin_nets.get(pin) != net and area(overlap(slot, box)) > 0:
                        found.append((pin, layer, net, box))

    section = None
    net = None
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] in ("NETS", "SPECIALNETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("NETS", "SPECIALNETS"):
                section = None
                continue
            if section is None:
                continue
            if words[0] == "-":
                net = words[1].replace("\\", "")
            tokens = TOKEN.findall(line)
            index = 0
            layer = None
            half = 0
            last = None
            while index < len(tokens):
                token = tokens[index]
                if token in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(tokens):
                    layer = tokens[index + 1]
                    index += 2
                    last = None
                    half = layers.get(layer, {}).get("width", 0) // 2
                    if section == "SPECIALNETS" and index < len(tokens) and tokens[index].isdigit():
                        half = max(half, int(tokens[index]) // 2)
                        index += 1
                    continue
                if token == "(" and layer:
                    values = tokens[index + 1:tokens.index(")", index)]
                    index = tokens.index(")", index) + 1
                    if tokens[index - 2] == "(" or len(values) < 2:
                        continue
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    start = last if last else (x, y)
                    probe(layer, (min(x, start[0]) - half, min(y, start[1]) - half,
                                  max(x, start[0]) + half, max(y, start[1]) + half), net)
                    last = (x, y)
                    continue
                if token == "RECT" and last and index + 5 < len(tokens) and tokens[index + 1] == "(":
                    dx0, dy0, dx1, dy1 = (int(v) for v in tokens[index + 2:index + 6])
                    probe(layer, (last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1), net)
                    index += 7
                    continue
                if token in vias and last:
                    for via_layer, shape in vias[token]:
                        probe(via_layer, (last[0] + shape[0], last[1] + shape[1],
                                          last[0] + shape[2], last[1] + shape[3]), net)
                index += 1
    return found


def read_pin_nets(path):
    nets = {}
    section = False
    with open(path) as design:
        for line in design:
            if line.startswith("PINS"):
                section = True
            elif line.startswith("END PINS"):
                return nets
            elif section:
                found = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", line)
                if found:
                    nets[found.group(1).replace("\\", "")] = found.group(2).replace("\\", "")
    return nets


# PIN ACCESS
# The outline edge that a pin faces: the nearest edge whose span holds the pin's extent along it, with the
# pin on the inner side. Returns the edge's axis and position, and the side on which the outside lies.
def facing_edge(pin, points, inside):
    best = None
    for a, b in zip(points, points[1:] + points[:1]):
        if a[1] == b[1]:
            low, high = sorted((a[0], b[0]))
            if not (low <= pin[0] and pin[2] <= high):
                continue
            below = inside((pin[0] + pin[2]) // 2, a[1] - 1)
            gap = pin[1] - a[1] if not below else a[1] - pin[3]
            edge = ("y", a[1], -1 if not below else 1)
        else:
            low, high = sorted((a[1], b[1]))
            if not (low <= pin[1] and pin[3] <= high):
                continue
            left = inside(a[0] - 1, (pin[1] + pin[3]) // 2)
            gap = pin[0] - a[0] if not left else a[0] - pin[2]
            edge = ("x", a[0], -1 if not left else 1)
        if gap >= 0 and (best is None or gap < best[0]):
            best = (gap, edge)
    return best


# The pin, widened by its layer's wide-metal spacing along the edge, from its far end out to the edge and
# past it, so that no obstruction stands between the pin and the outside.
def access_slot(pin, edge, space, reach):
    axis, position, outside = edge
    if axis == "y":
        if outside < 0:
            return (pin[0] - space, position - reach, pin[2] + space, pin[3])
        return (pin[0] - space, pin[1], pin[2] + space, position + reach)
    if outside < 0:
        return (position - reach, pin[1] - space, pin[2], pin[3] + space)
    return (pin[0], pin[1] - space, position + reach, pin[3] + space)


def number(value, units):
    return f"{value / units:.{len(str(units)) - 1}f}".rstrip("0").rstrip(".") or "0"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract with every used layer blocked over the bounding box")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the outline")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--max-inset", type=float, default=0.5, help="farthest a pin may stand inside its edge, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, points = read_outline(args.def_file)
    abstract = read_abstract(args.lef, units)
    layers = read_layers(args.tech_lef, units)
    die = (min(x for x, _ in points), min(y for _, y in points), max(x for x, _ in points), max(y for _, y in points))
    if die != (0, 0, abstract["width"], abstract["height"]):
        raise SystemExit(f"abstract_outline: outline {die} is not the abstract's box of {abstract['width']} by "
                         f"{abstract['height']}")
    arms = polygon_boxes(points)
    cut_away = subtract(die, arms)

    def inside(x, y):
        return any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in arms)

    # SLOTS
    beyond = max(max(die[0] - box[0], die[1] - box[1], box[2] - die[2], box[3] - die[3])
                 for boxes in abstract["obstructions"].values() for box in boxes)
    reach = units + max(0, beyond)
    slots = {}
    insets = {}
    for name, layer, pin in abstract["pins"]:
        if layer not in layers:
            raise SystemExit(f"abstract_outline: pin {name} on {layer}, which is no routing layer")
        found = facing_edge(pin, points, inside)
        if found is None or found[0] > args.max_inset * units:
            raise SystemExit(f"abstract_outline: pin {name} stands farther than {args.max_inset} um from every edge")
        slots.setdefault(layer, []).append((access_slot(pin, found[1], layers[layer]["spacing"], reach), name))
        insets[found[0]] = insets.get(found[0], 0) + 1

    # Metal of other nets inside a slot stays in the abstract as it is drawn, so that the slot shows the pin's
    # real neighbours at their own width and spacing.
    vias = read_vias(args.tech_lef, args.def_file, units)
    hits = foreign_metal(args.def_file, slots, read_pin_nets(args.def_file), layers, vias, units)
    neighbours = {}
    for pin, layer, net, box in hits:
        for slot, name in slots[layer]:
            if name == pin and area(overlap(slot, box)) > 0:
                neighbours.setdefault(layer, set()).add(overlap(slot, box))

    # OBSTRUCTIONS
    # Each layer keeps the writer's reach past the bounding box on the outer edges and stops at the outline
    # on the edges that the cut-away part makes.
    obstructions = {}
    for layer, boxes in abstract["obstructions"].items():
        bounds = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        pieces = []
        for arm in arms:
            grown = tuple(bounds[i] if arm[i] == die[i] else arm[i] for i in range(4))
            for box in boxes:
                clipped = overlap(grown, box)
                if area(clipped) > 0:
                    pieces.extend(subtract(clipped, [slot for slot, _ in slots.get(layer, [])]))
        obstructions[layer] = pieces + sorted(neighbours.get(layer, ()))
        for piece in pieces:
            for away in cut_away:
                if area(overlap(piece, away)) > 0:
                    raise SystemExit(f"abstract_outline: {layer} obstruction {piece} reaches the cut-away part")

    # OUTPUT
    # OVERLAP closes the section. A reader whose technology has no OVERLAP layer drops every shape that
    # follows the unknown layer in OBS, so the outline must come after the real obstructions.
    lines = abstract["lines"]
    obs, obs_end = abstract["obs"]
    out = lines[:obs + 1]
    for layer, pieces in obstructions.items():
        out.append(f"    LAYER {layer} ;")
        out.extend(f"     RECT  {' '.join(number(v, units) for v in piece)} ;" for piece in pieces)
    out.append("    LAYER OVERLAP ;")
    out.extend(f"     RECT  {' '.join(number(v, units) for v in arm)} ;" for arm in arms)
    out.extend(lines[obs_end:])
    with open(args.out, "w") as lef:
        lef.write("\n".join(out) + "\n")

    print(f"abstract_outline: {abstract['name']} outline of {len(points)} corners, {len(arms)} OVERLAP boxes")
    for away in cut_away:
        print(f"abstract_outline: cut away {number(away[0], units)} {number(away[1], units)} "
              f"{number(away[2], units)} {number(away[3], units)} ({number(away[2] - away[0], units)} x "
              f"{number(away[3] - away[1], units)} um)")
    for inset, count in sorted(insets.items()):
        print(f"abstract_outline: {count} signal pins {number(inset, units)} um inside their edge")
    near = sorted({pin for pin, _, _, _ in hits})
    print(f"abstract_outline: {sum(len(shapes) for shapes in neighbours.values())} shapes of other nets kept in the "
          f"slots of {len(near)} pins: {' '.join(near)}")
    print(f"abstract_outline: {sum(len(p) for p in obstructions.values())} obstruction boxes on "
          f"{len(obstructions)} layers -> {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
