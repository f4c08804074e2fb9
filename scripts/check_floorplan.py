#!/usr/bin/env python3
import argparse
import bisect
import json
import os
import re
import sys


# LEF
def read_lefs(paths):
    layers = []
    macros = {}
    for path in paths:
        name = None
        pin = None
        shape_layer = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if name and pin and words[0] == "LAYER":
                    shape_layer = words[1]
                    continue
                if name and pin and words[0] == "RECT" and shape_layer:
                    numbers = [float(v) for v in words[1:5]]
                    macros[name]["pins"][pin]["shapes"].append((shape_layer, *numbers))
                    continue
                if words[0] == "LAYER" and name is None and len(words) > 1:
                    layer = words[1]
                    continue
                if words[0] == "TYPE" and words[1] == "ROUTING" and name is None:
                    if layer not in layers:
                        layers.append(layer)
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                elif name and words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = {"direction": "", "use": "SIGNAL", "shapes": []}
                elif name and pin and words[0] == "DIRECTION":
                    macros[name]["pins"][pin]["direction"] = words[1]
                elif name and pin and words[0] == "USE":
                    macros[name]["pins"][pin]["use"] = words[1]
                elif name and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                        shape_layer = None
                    elif words[1] == name:
                        name = None
    return layers, macros


# DEF
def def_statements(path):
    # END lines carry no semicolon, so they get one to stand apart from the next statement.
    text = re.sub(r"^(\s*END\b[^\n;]*)$", r"\1 ;", open(path).read(), flags=re.M)
    return [statement.strip() for statement in re.split(r";\s*\n", text)]


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def path_boxes(text, half):
    # Boxes of one routed path: each pair of points with the half width around it, a lone point (a via) as a
    # box of its own.
    boxes = []
    last = None
    for x, y in POINT.findall(text):
        x = last[0] if x == "*" else float(x)
        y = last[1] if y == "*" else float(y)
        if last is not None:
            boxes.append((min(x, last[0]) - half, min(y, last[1]) - half, max(x, last[0]) + half, max(y, last[1]) + half))
        last = (x, y)
    if last is not None and not boxes:
        boxes.append((last[0] - half, last[1] - half, last[0] + half, last[1] + half))
    return boxes


def routed_paths(statement, special):
    # (layer, boxes) of every ROUTED or NEW path of a net.
    pattern = r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(.*?)(?=\bNEW\b|\+\s*(?:USE|SOURCE|WEIGHT|FIXED|ROUTED|COVER|SHIELD)\b|$)" if special \
        else r"(?:ROUTED|NEW)\s+(\S+)()(.*?)(?=\bNEW\b|\+\s*(?:USE|SOURCE|WEIGHT|FIXED|ROUTED|COVER)\b|$)"
    paths = []
    for layer, width, rest in re.findall(pattern, statement, flags=re.S):
        half = float(width) / 2 if width else 0.0
        paths.append((layer, path_boxes(rest, half)))
    return paths


# Only wire pieces in the notch are kept, because a routed top holds millions of them.
def in_notch(design, box):
    if "notch_box" not in design:
        notch = notch_of(design) if design["die"] else None
        design["notch_box"] = notch[1] if notch else None
    return design["notch_box"] is not None and overlaps(box, design["notch_box"])


def read_def(path, wiring=True):
    design = {"units": 1000.0, "die": None, "outline": [], "rows": [], "components": {}, "pins": {}, "nets": {},
              "special_layers": set(), "stripes": [], "special_boxes": [], "net_layers": {}, "net_boxes": [],
              "blockages": [], "groups": {}}
    section = None
    for statement in def_statements(path):
        words = statement.split()
        if not words:
            continue
        head = words[0]
        if head == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS",
                                                             "BLOCKAGES", "GROUPS"):
            section = None
            continue
        if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "GROUPS"):
            section = head
            statement = statement[statement.find("\n") + 1:] if "\n" in statement else ""
            words = statement.split()
            if not words:
                continue
            head = words[0]
        if section is None:
            if head == "UNITS":
                design["units"] = float(words[3])
            elif head == "DIEAREA":
                numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", statement)]
                xs, ys = numbers[0::2], numbers[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
                if len(xs) == 2:
                    xs = [xs[0], xs[1], xs[1], xs[0]]
                    ys = [ys[0], ys[0], ys[1], ys[1]]
                design["outline"] = list(zip(xs, ys))
            elif head == "ROW":
                site_width = float(words[words.index("STEP") + 1]) if "STEP" in words else 0.0
                count = int(words[words.index("DO") + 1])
                design["rows"].append((float(words[3]), float(words[4]), count * site_width))
        elif section == "COMPONENTS" and head == "-":
            found = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            design["components"][words[1]] = {
                "master": words[2],
                "place": (float(found.group(2)), float(found.group(3))) if found else None,
                "orient": found.group(4) if found else None,
            }
        elif section == "PINS" and head == "-":
            pin = {"net": None, "direction": "", "use": "SIGNAL", "layer": None, "place": None, "shapes": []}
            for key in ("NET", "DIRECTION", "USE", "LAYER"):
                found = re.search(r"\+\s+" + key + r"\s+(\S+)", statement)
                if found:
                    pin[key.lower()] = found.group(1)
            found = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if found:
                pin["place"] = (float(found.group(2)), float(found.group(3)))
            shapes = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if shapes:
                pin["box"] = tuple(float(v) for v in shapes[0][1:])
                pin["shapes"] = [(layer, *(float(v) for v in box)) for layer, *box in shapes]
            design["pins"][words[1]] = pin
        elif section == "NETS" and head == "-":
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            design["nets"][words[1]] = connections
            if wiring and "ROUTED" in statement:
                for layer, boxes in routed_paths(statement, False):
                    design["net_layers"].setdefault(layer, set()).add(words[1])
                    design["net_boxes"].extend((words[1], layer, box) for box in boxes if in_notch(design, box))
        elif section == "SPECIALNETS" and head == "-":
            design["special_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))
            for layer, boxes in routed_paths(statement, True):
                design["special_boxes"].extend((words[1], layer, box) for box in boxes if in_notch(design, box))
            for layer, width, x0, y0, x1, y1 in re.findall(
                    r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)",
                    statement):
                half = float(width) / 2
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                xs = sorted((float(x0), float(x1)))
                ys = sorted((float(y0), float(y1)))
                if ys[0] == ys[1]:
                    ys = [ys[0] - half, ys[1] + half]
                else:
                    xs = [xs[0] - half, xs[1] + half]
                design["stripes"].append((layer, xs[0], ys[0], xs[1], ys[1]))
        elif section == "BLOCKAGES" and head == "-":
            kind = words[1]
            soft = "SOFT" in words
            for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                design["blockages"].append((kind, soft, tuple(float(v) for v in box)))
        elif section == "GROUPS" and head == "-":
            members = []
            for word in words[2:]:
                if word.startswith("+"):
                    break
                members.append(word)
            design["groups"][words[1]] = members
    return design


# MATCHING
def glob_regex(pattern):
    return re.compile("^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$")


def matches(name, patterns):
    return any(glob_regex(pattern).match(name) for pattern in patterns)


# A selector is a port name pattern, with an optional index range: band_data[0:127], bcast_*.
def in_group(name, selectors):
    found = re.match(r"^([^\[]+)(?:\[(\d+)\])?$", name)
    if not found:
        return False
    base, index = found.group(1), found.group(2)
    for selector in selectors:
        parts = re.match(r"^([^\[]+)(?:\[(\d+):(\d+)\])?$", selector)
        if not matches(base, [parts.group(1)]):
            continue
        if parts.group(2) is None:
            return True
        if index is not None and int(parts.group(2)) <= int(index) <= int(parts.group(3)):
            return True
    return False


def unescape(name):
    return name.replace("\\", "")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, label, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {label}: {detail}")
        if not ok:
            self.failures += 1


# CHECKS
def check_outline(report, rules, design, units, settings, reports):
    x0, y0, x1, y1 = [v / units for v in design["die"]]
    width, height = x1 - x0, y1 - y0
    outline = rules["outline"]
    nominal_width, nominal_height = outline["nominal_um"]
    share = outline["size_tolerance"]
    report.check(abs(width / nominal_width - 1) <= share, "die width",
                 f"{width:.3f} um, nominal {nominal_width} um within {share:.0%}")
    report.check(abs(height / nominal_height - 1) <= share, "die height",
                 f"{height:.3f} um, nominal {nominal_height} um within {share:.0%}")
    aspect = height / width
    target = nominal_height / nominal_width
    report.check(abs(aspect - target) <= outline["aspect_tolerance"], "aspect",
                 f"height over width {aspect:.3f}, target {target:.3f}")

    if outline.get("shape") == "L":
        notch = notch_of(design)
        report.check(notch is not None and len(design["outline"]) == 6, "outline shape",
                     f"{len(design['outline'])} vertices, rule L")

    utilisation = rules["utilisation"]
    setting = float(settings.get("utilisation", "nan"))
    report.check(abs(setting - utilisation["start"]) < 1e-9, "starting utilisation setting",
                 f"{setting}, rule {utilisation['start']}")
    floorplan = read_figures(reports, "1_floorplan")
    if floorplan is None:
        report.check(False, "starting utilisation", "no floorplan figures in the reports")
    else:
        start = floorplan["utilisation"]
        report.check(abs(start - utilisation["start"]) <= utilisation["start_tolerance"], "starting utilisation",
                     f"{start:.4f} of the core at the floorplan")


def placed_utilisation(design, macros, units, basis="core"):
    # On the core, or on the rows alone where blocks take part of the core and the rows are cut around them.
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    if basis == "rows":
        core_area = sum(row[2] for row in design["rows"]) * row_pitch(design) / units ** 2
    area = 0.0
    for component in design["components"].values():
        macro = macros.get(component["master"])
        if macro and (macro["class"].startswith("CORE") or macro["class"].startswith("BLOCK")):
            if "SPACER" in macro["class"] or component["master"].startswith(("FILLER", "DECAP")):
                continue
            if basis == "rows" and macro["class"].startswith("BLOCK"):
                continue
            area += macro["size"][0] * macro["size"][1]
    return area / core_area


def core_box(design):
    rows = design["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + row_pitch(design))


def row_pitch(design):
    ys = sorted({r[1] for r in design["rows"]})
    return min(b - a for a, b in zip(ys, ys[1:])) if len(ys) > 1 else 0.0


def check_placement(report, rules, design, macros, units, mode):
    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in macros})
    report.check(not unknown, "cell views", f"{len(unknown)} masters without a LEF view {unknown[:5]}")
    if mode != "floorplan":
        unplaced = [name for name, c in design["components"].items() if c["place"] is None]
        report.check(not unplaced, "placed", f"{len(unplaced)} unplaced instances {unplaced[:5]}")
        utilisation = placed_utilisation(design, macros, units, rules["utilisation"].get("basis", "core"))
        most = rules["utilisation"]["placed_max"]
        basis = rules["utilisation"].get("basis", "core")
        report.check(utilisation <= most, "placed utilisation", f"{utilisation:.4f} of the {basis}, at most {most}")

    outside = []
    x0, y0, x1, y1 = design["die"]
    keepouts = [[v * units for v in box] for box in rules.get("keepouts_um", [])]
    inside_keepout = []
    for name, component in design["components"].items():
        macro = macros.get(component["master"])
        if component["place"] is None or macro is None:
            continue
        left, bottom, right, top = placed_box(component, macro, units)
        if left < x0 or bottom < y0 or right > x1 or top > y1:
            outside.append(name)
        for box in keepouts:
            if left < box[2] and right > box[0] and bottom < box[3] and top > box[1]:
                inside_keepout.append(name)
    report.check(not outside, "inside the die", f"{len(outside)} instances cross the die edge {outside[:5]}")
    report.check(not inside_keepout, "keep-outs",
                 f"{len(keepouts)} keep-outs, {len(inside_keepout)} instances in them {inside_keepout[:5]}")


def check_macros(report, rules, design, macros, units):
    rule = rules["macros"]
    placed = {name: c for name, c in design["components"].items()
              if macros.get(c["master"], {}).get("class", "").startswith("BLOCK")}
    report.check(len(placed) == rule["count"], "macro count", f"{len(placed)}, expected {rule['count']}")
    allowed = rule.get("orientations", {})
    wrong = []
    for name, component in placed.items():
        for pattern, orients in allowed.items():
            if matches(name, [pattern]) and component["orient"] not in orients:
                wrong.append(f"{name} {component['orient']}")
    report.check(not wrong, "macro orientation", f"{len(wrong)} wrong {wrong[:5]}")


def pin_edge(place, die, tolerance):
    x, y = place
    x0, y0, x1, y1 = die
    edges = []
    if abs(x - x0) <= tolerance:
        edges.append("W")
    if abs(x - x1) <= tolerance:
        edges.append("E")
    if abs(y - y0) <= tolerance:
        edges.append("S")
    if abs(y - y1) <= tolerance:
        edges.append("N")
    return edges


def check_pins(report, rules, design, units, settings):
    rule = rules["pins"]
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supply = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    report.check(len(signal) > 0, "signal pins", f"{len(signal)} in the DEF")
    tolerance = rule["edge_tolerance_um"] * units
    wrong_edge = []
    wrong_layer = []
    for name, pin in signal.items():
        if pin["place"] is None or rule["edge"] not in pin_edge(pin["place"], design["die"], tolerance):
            wrong_edge.append(unescape(name))
        if pin["layer"] not in rule["layers"]:
            wrong_layer.append(f"{unescape(name)} {pin['layer']}")
    report.check(not wrong_edge, "pin side", f"{len(wrong_edge)} signal pins off the {rule['edge']} edge {wrong_edge[:5]}")
    report.check(not wrong_layer, "pin layers", f"{len(wrong_layer)} signal pins off {rule['layers']} {wrong_layer[:5]}")
    setting_layers = settings.get("pin_layers", "").split()[0::2]
    report.check(set(setting_layers) <= set(rule["layers"]), "pin layer setting",
                 f"{setting_layers}, allowed {rule['layers']}")

    # Groups must follow each other along the edge in the rule's order, from south to north.
    order = []
    for group in rule.get("order", []):
        ys = [pin["place"][1] for name, pin in signal.items() if pin["place"] and in_group(unescape(name), group)]
        order.append((min(ys), max(ys)) if ys else None)
    gaps = [i for i in range(len(order) - 1)
            if order[i] is None or order[i + 1] is None or order[i][1] > order[i + 1][0]]
    report.check(not gaps, "pin order", f"{len(order)} groups from south to north" if not gaps
                 else f"groups {gaps} overlap the next or are missing")

    # A pin on a layer that carries supply stripes keeps out of their rows, so that its wire can enter the core.
    clearance = rule["stripe_clearance_um"] * units
    in_rows = []
    for name, pin in signal.items():
        if pin["place"] is None or "box" not in pin:
            continue
        low = pin["place"][1] + pin["box"][1]
        high = pin["place"][1] + pin["box"][3]
        for layer, x0, y0, x1, y1 in design["stripes"]:
            if layer == pin["layer"] and y1 - y0 < x1 - x0 and low < y1 + clearance and high > y0 - clearance:
                in_rows.append(unescape(name))
                break
    report.check(not in_rows, "pins clear of stripes",
                 f"{len(in_rows)} signal pins in the rows of supply stripes on their layer {in_rows[:5]}")

    supply_nets = sorted({pin["net"] for pin in supply.values()})
    report.check(supply_nets == sorted(rule["supply_nets"]), "supply pins", f"nets {supply_nets}")
    layers = sorted({pin["layer"] for pin in supply.values() if pin["layer"]})
    report.check(not layers or layers == [rule["supply_layer"]], "supply pin layer", f"{layers}")


def layer_level(layers, name):
    return layers.index(name) if name in layers else -1


def check_layers(report, rules, design, layers, settings):
    top = rules["routing"]["top_layer"]
    for key in ("signal_layers", "clock_layers"):
        value = settings.get(key, "")
        found = value.split("-")
        ok = len(found) == 2 and 0 <= layer_level(layers, found[1]) <= layer_level(layers, top)
        report.check(ok, key.replace("_", " "), f"{value}, top layer {top}")
    supply_top = rules["routing"].get("top_supply_layer", top)
    above = sorted(layer for layer in design["special_layers"] if layer_level(layers, layer) > layer_level(layers, supply_top))
    report.check(not above, "supply layers", f"grid on {sorted(design['special_layers'])}, top {supply_top}")


def check_taps(report, rules, design, macros, units):
    rule = rules["taps"]
    reach = rule["max_distance_um"] * units
    pitch = row_pitch(design)
    taps = {}
    cells = []
    for name, component in design["components"].items():
        macro = macros.get(component["master"])
        if component["place"] is None or macro is None:
            continue
        x = component["place"][0] + macro["size"][0] * units / 2
        row = round(component["place"][1] / pitch) if pitch else 0
        if matches(component["master"], rule["masters"]):
            taps.setdefault(row, []).append(x)
        elif macro["class"] == "CORE":
            cells.append((name, row, x))
    for row in taps:
        taps[row].sort()

    def near(row, x):
        xs = taps.get(row, [])
        i = bisect.bisect_left(xs, x)
        return any(abs(xs[j] - x) <= reach for j in (i - 1, i) if 0 <= j < len(xs))

    far = [name for name, row, x in cells if not near(row, x) and not (near(row - 1, x) and near(row + 1, x))]
    report.check(bool(taps) and not far, "taps",
                 f"{sum(len(v) for v in taps.values())} taps, {len(far)} cells beyond {rule['max_distance_um']} um {far[:5]}")


# Unused spare flops stand outside the chains, with their output open and their clock pin on a tie-low net. A
# spare whose output drives a net is held to the rules of any other flop.
def check_spare_flops(report, rule, design, masters):
    flops = rule["plain_flops"] + rule["scan_flops"]
    spares = {name for name, master in masters.items()
              if matches(unescape(name), rule.get("spares", [])) and matches(master, flops)}
    tie_low = {name for name, master in masters.items() if matches(master, rule.get("tie_low", []))}
    clock_net = {}
    used = set()
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if component in spares and pin == "CLK":
                clock_net[component] = net
            if component in spares and pin in ("Q", "QN"):
                used.add(component)
    unused = spares - used
    loose = []
    for name in sorted(unused):
        net = clock_net.get(name)
        if net is None or not any(component in tie_low for component, _ in design["nets"][net]):
            loose.append(unescape(name))
    report.check(not loose, "spare flops", f"{len(unused)} unused outside the chains, {len(used)} in use, "
                 f"{len(loose)} unused with a clock not tied low {loose[:5]}")
    return unused


def check_scan(report, rules, design, macros, settings):
    rule = rules["scan"]
    count = int(settings.get("scan_chains", rule["chains"]))
    report.check(count == rule["chains"], "chain setting", f"{count}, rule {rule['chains']}")

    masters = {name: c["master"] for name, c in design["components"].items()}
    spares = check_spare_flops(report, rule, design, masters)
    plain = [name for name, master in masters.items() if matches(master, rule["plain_flops"]) and name not in spares]
    report.check(not plain, "plain flops", f"{len(plain)} flops without scan {plain[:5]}")
    scan = {name for name, master in masters.items() if matches(master, rule["scan_flops"]) and name not in spares}

    loads = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if component == "PIN":
                if design["pins"].get(pin, {}).get("direction", "") != "INPUT":
                    loads.setdefault(net, []).append(("PIN", pin))
                continue
            master = macros.get(masters.get(component, ""), {})
            if master.get("pins", {}).get(pin, {}).get("direction", "") != "OUTPUT":
                loads.setdefault(net, []).append((component, pin))
    net_of = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            net_of[(component, pin)] = net

    def through_buffers(net, depth=0):
        # Loads of a net, seen through buffers and inverters that repair may have added.
        found = []
        for component, pin in loads.get(net, []):
            master = masters.get(component, "")
            if component != "PIN" and matches(master, rule["buffers"]) and depth < 32:
                out = net_of.get((component, "Y"))
                if out:
                    found.extend(through_buffers(out, depth + 1))
            else:
                found.append((component, pin))
        return found

    enable = design["pins"].get(rule["enable"], {}).get("net")
    enabled = {component for component, pin in through_buffers(enable) if pin in ("SE",)} if enable else set()
    gates = {name for name, master in masters.items() if matches(master, rule["clock_gates"])}
    missing = sorted((scan | gates) - enabled)
    report.check(enable is not None and not missing, "test enables",
                 f"{len(scan)} scan flops and {len(gates)} clock gates, {len(missing)} not on {rule['enable']} {missing[:5]}")

    seen = set()
    lengths = []
    problems = []
    for c in range(count):
        start = rule["scan_in"].format(c)
        end = rule["scan_out"].format(c)
        net = design["pins"].get(start, {}).get("net")
        chain = []
        while True:
            if net is None:
                problems.append(f"chain {c} breaks after {len(chain)} flops")
                break
            reached = through_buffers(net)
            steps = [component for component, pin in reached if pin == "SI" and component in scan]
            if len(steps) > 1:
                problems.append(f"chain {c} forks at net {net}")
                break
            if not steps:
                if ("PIN", end) in reached or any(p == end for _, p in reached):
                    break
                problems.append(f"chain {c} ends at net {net} without reaching {end}")
                break
            flop = steps[0]
            if flop in seen:
                problems.append(f"chain {c} loops at {flop}")
                break
            seen.add(flop)
            chain.append(flop)
            net = net_of.get((flop, "QN"))
        lengths.append(len(chain))
        if chain and matches(unescape(chain[-1]), rule["end_exclude"]):
            problems.append(f"chain {c} ends on {unescape(chain[-1])}")
    unchained = scan - seen
    report.check(not problems and not unchained, "chains",
                 f"lengths {lengths}, {len(unchained)} scan flops outside the chains {problems[:3]}")
    report.check(bool(lengths) and max(lengths) - min(lengths) <= rule["max_imbalance"], "chain balance",
                 f"lengths differ by {max(lengths) - min(lengths) if lengths else 'n/a'}, at most {rule['max_imbalance']}")


# GEOMETRY
def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


def notch_of(design):
    # The corner of the bounding box that the outline leaves out, as a box, with the corner's name and the
    # outline's inner vertex. None for a rectangle.
    x0, y0, x1, y1 = design["die"]
    vertices = set(design["outline"])
    inner = [(x, y) for x, y in vertices if x0 < x < x1 and y0 < y < y1]
    corners = {"SW": (x0, y0), "SE": (x1, y0), "NW": (x0, y1), "NE": (x1, y1)}
    missing = [name for name, point in corners.items() if point not in vertices]
    if len(inner) != 1 or len(missing) != 1:
        return None
    (cx, cy), (ix, iy) = corners[missing[0]], inner[0]
    return missing[0], (min(cx, ix), min(cy, iy), max(cx, ix), max(cy, iy)), (ix, iy)


def overlap_area(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def placed_box(component, macro, units):
    width, height = macro["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["place"]
    return (x, y, x + width * units, y + height * units)


# Side of a block that a master side lands on, for each DEF orientation.
TURNS = {
    "N": {"W": "W", "E": "E", "S": "S", "N": "N"},
    "S": {"W": "E", "E": "W", "S": "N", "N": "S"},
    "FN": {"W": "E", "E": "W", "S": "S", "N": "N"},
    "FS": {"W": "W", "E": "E", "S": "N", "N": "S"},
    "W": {"W": "S", "S": "E", "E": "N", "N": "W"},
    "E": {"W": "N", "N": "E", "E": "S", "S": "W"},
}


def master_pin_sides(macro, tolerance=0.001):
    # Sides of the master that its signal pins touch, and the layers of their shapes.
    width, height = macro["size"]
    sides, layers = set(), set()
    for pin in macro["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, px0, py0, px1, py1 in pin["shapes"]:
            layers.add(layer)
            if px0 <= tolerance:
                sides.add("W")
            elif px1 >= width - tolerance:
                sides.add("E")
            elif py0 <= tolerance:
                sides.add("S")
            elif py1 >= height - tolerance:
                sides.add("N")
            else:
                sides.add("inside")
    return sides, layers


def front_band(box, side, depth):
    x0, y0, x1, y1 = box
    return {"W": (x0 - depth, y0, x0, y1), "E": (x1, y0, x1 + depth, y1),
            "S": (x0, y0 - depth, x1, y0), "N": (x0, y1, x1, y1 + depth)}[side]


def facing(box, side, blocks, design):
    # The nearest block in front of a side, within the side's span, and the free distance to it or to the
    # die edge, whichever is nearer. The outline's notch counts as outside the die.
    x0, y0, x1, y1 = box
    limit = {"W": x0 - design["die"][0], "E": design["die"][2] - x1,
             "S": y0 - design["die"][1], "N": design["die"][3] - y1}[side]
    obstacles = list(blocks)
    notch = notch_of(design)
    if notch:
        obstacles.append(("notch", None, notch[1]))
    nearest = (None, limit)
    for name, master, other in obstacles:
        if other == box:
            continue
        if side in ("W", "E"):
            if not (other[1] < y1 and other[3] > y0):
                continue
            distance = x0 - other[2] if side == "W" else other[0] - x1
        else:
            if not (other[0] < x1 and other[2] > x0):
                continue
            distance = y0 - other[3] if side == "S" else other[1] - y1
        if 0 <= distance < nearest[1] or (nearest[0] is None and distance == nearest[1]):
            nearest = ((name, master), distance)
    return nearest


def on_segment(point, start, end, tolerance):
    (px, py), (ax, ay), (bx, by) = point, start, end
    if ax == bx:
        return abs(px - ax) <= tolerance and min(ay, by) - tolerance <= py <= max(ay, by) + tolerance
    return abs(py - ay) <= tolerance and min(ax, bx) - tolerance <= px <= max(ax, bx) + tolerance


def outline_edges(design):
    # Named edges of the outline: the bounding box's N, S, E and W, and the notch's two inner edges.
    x0, y0, x1, y1 = design["die"]
    edges = {"N": ((x0, y1), (x1, y1)), "S": ((x0, y0), (x1, y0)), "E": ((x1, y0), (x1, y1)), "W": ((x0, y0), (x0, y1))}
    notch = notch_of(design)
    if notch:
        corner, (nx0, ny0, nx1, ny1), (ix, iy) = notch
        vertical_name = "notch_right" if corner[1] == "W" else "notch_left"
        horizontal_name = "notch_top" if corner[0] == "S" else "notch_bottom"
        edges[horizontal_name] = ((nx0, iy), (nx1, iy))
        edges[vertical_name] = ((ix, ny0), (ix, ny1))
        # The bounding box edges that the notch cuts keep only their part on the outline.
        y_edge, x_edge = corner[0], corner[1]
        edge_y = y0 if y_edge == "S" else y1
        edge_x = x0 if x_edge == "W" else x1
        edges[y_edge] = ((ix, edge_y), (x1, edge_y)) if x_edge == "W" else ((x0, edge_y), (ix, edge_y))
        edges[x_edge] = ((edge_x, iy), (edge_x, y1)) if y_edge == "S" else ((edge_x, y0), (edge_x, iy))
    return edges


# L OUTLINE AND NOTCH
def check_notch(report, rules, design, macros, units):
    rule = rules["outline"]["notch"]
    notch = notch_of(design)
    if notch is None:
        report.check(False, "notch", f"outline {design['outline']} is no L")
        return
    corner, box, inner = notch
    x0, y0, x1, y1 = design["die"]
    share = (box[2] - box[0]) * (box[3] - box[1]) / ((x1 - x0) * (y1 - y0))
    exact = abs(polygon_area(design["outline"]) - (x1 - x0) * (y1 - y0) * (1 - share)) < 1.0
    report.check(corner == rule["corner"] and exact, "notch corner",
                 f"{corner}, {len(design['outline'])} vertices, inner corner at "
                 f"({inner[0] / units:.3f}, {inner[1] / units:.3f}) um")
    report.check(abs(share - rule["share_of_box"]) <= rule["share_tolerance"], "notch share",
                 f"{share:.4f} of the bounding box, rule {rule['share_of_box']}")

    cells = []
    for name, component in design["components"].items():
        macro = macros.get(component["master"])
        if component["place"] is None or macro is None:
            continue
        if overlaps(placed_box(component, macro, units), box):
            cells.append(unescape(name))
    report.check(not cells, "notch free of cells and blocks", f"{len(cells)} instances in the notch {cells[:5]}")
    rows = [row for row in design["rows"] if overlaps((row[0], row[1], row[0] + row[2], row[1] + row_pitch(design)), box)]
    report.check(not rows, "notch free of rows", f"{len(rows)} rows reach into the notch")
    grid = [(net, layer) for net, layer, shape in design["special_boxes"] if overlaps(shape, box)]
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") and pin["place"]:
            px, py = pin["place"]
            grid += [(name, layer) for layer, a, b, c, d in pin["shapes"] if overlaps((px + a, py + b, px + c, py + d), box)]
    report.check(not grid, "notch free of grid", f"{len(grid)} supply shapes in the notch {sorted(set(grid))[:5]}")
    wires = [(net, layer) for net, layer, shape in design["net_boxes"] if overlaps(shape, box)]
    report.check(not wires, "notch free of wires", f"{len(wires)} wire pieces of {len(design['net_layers'])} routed "
                 f"layers in the notch {sorted(set(wires))[:5]}")


# PINS ON NAMED EDGES
def check_pin_edges(report, rules, design, units, settings):
    rule = rules["pins"]
    signal = {unescape(name): pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supply = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    report.check(len(signal) > 0, "signal pins", f"{len(signal)} in the DEF")
    edges = outline_edges(design)
    tolerance = rule["edge_tolerance_um"] * units
    placed_groups = set()
    for group in rule["edges"]:
        members = [name for name in signal if matches(name, group["ports"])]
        if group["edge"] not in edges:
            report.check(False, f"pins {' '.join(group['ports'])}", f"no edge {group['edge']} on this outline")
            continue
        start, end = edges[group["edge"]]
        off = [name for name in members if signal[name]["place"] is None
               or not on_segment(signal[name]["place"], start, end, tolerance)]
        report.check(bool(members) and not off, f"pins {' '.join(group['ports'])}",
                     f"{len(members)} on the {group['edge']} edge, {len(off)} off it {off[:5]}")
        placed_groups.update(members)
    stray = [name for name, pin in signal.items() if name not in placed_groups and (pin["place"] is None or not any(
        on_segment(pin["place"], start, end, tolerance) for start, end in edges.values()))]
    report.check(not stray, "other pins on the outline", f"{len(signal) - len(placed_groups)} pins, {len(stray)} off every edge {stray[:5]}")
    wrong_layer = [f"{name} {pin['layer']}" for name, pin in signal.items() if pin["layer"] not in rule["layers"]]
    report.check(not wrong_layer, "pin layers", f"{len(wrong_layer)} signal pins off {rule['layers']} {wrong_layer[:5]}")
    supply_nets = sorted({pin["net"] for pin in supply.values()})
    report.check(supply_nets == sorted(rule["supply_nets"]), "supply pins", f"nets {supply_nets}")
    layers = sorted({shape[0] for pin in supply.values() for shape in pin["shapes"]} |
                    {pin["layer"] for pin in supply.values() if pin["layer"]})
    report.check(layers == [rule["supply_layer"]], "supply pin layer", f"{layers}")


# BLOCKS
def blocks_of(design, macros, units):
    found = []
    for name, component in design["components"].items():
        macro = macros.get(component["master"])
        if component["place"] is None or macro is None or not macro["class"].startswith("BLOCK"):
            continue
        found.append((unescape(name), component["master"], placed_box(component, macro, units)))
    return found


def check_blocks(report, rules, design, macros, units, settings):
    rule = rules["macros"]
    blocks = blocks_of(design, macros, units)
    counts = {}
    for _, master, _ in blocks:
        counts[master] = counts.get(master, 0) + 1
    report.check(counts == rule["count"], "block count", f"{counts}, expected {rule['count']}")

    wrong = []
    for name, component in design["components"].items():
        for pattern, orients in rule.get("orientations", {}).items():
            if matches(unescape(name), [pattern]) and component["orient"] not in orients:
                wrong.append(f"{unescape(name)} {component['orient']}")
    report.check(not wrong, "block orientation", f"{len(wrong)} wrong {wrong[:5]}")

    off_grid = []
    for name, master, box in blocks:
        grid = rule.get("grid_um", {}).get(master)
        if grid is None:
            continue
        for value, step in ((box[0], grid["x"]), (box[1], grid["y"])):
            step = round(step * units)
            if step and round(value) % step:
                off_grid.append(name)
    report.check(not off_grid, "block grid", f"{len(blocks)} blocks, {len(off_grid)} off their grid {off_grid[:5]}")

    halo = rule.get("halo_um", 0.0) * units
    near = []
    cells = [(unescape(name), c["master"], placed_box(c, macros[c["master"]], units)) for name, c in design["components"].items()
             if c["place"] is not None and macros.get(c["master"], {}).get("class", "").startswith("CORE")]
    for name, master, box in blocks:
        grown = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        near += [cell for cell, _, cell_box in cells if overlaps(cell_box, grown)]
    report.check(not near, "block halo", f"{len(near)} cells within {rule.get('halo_um', 0.0)} um of a block {near[:5]}")

    # Every macro has its pins on one side, on the stated layer, and that side faces a logic column: free
    # rows at least min_free_um deep, and no block of the never list as the nearest block in front.
    band = rule.get("pin_band_um", 0.0) * units
    if "pin_room" in settings:
        report.check(float(settings["pin_room"]) >= rule.get("pin_band_um", 0.0), "pin band setting",
                     f"{settings['pin_room']} um, rule {rule.get('pin_band_um', 0.0)} um")
    keepout_boxes = [box for kind, soft, box in design["blockages"] if kind == "PLACEMENT"]
    for master, face in rule.get("pins_face", {}).items():
        sides, layers = master_pin_sides(macros[master])
        report.check(len(sides) == 1 and "inside" not in sides and layers == {face["layer"]},
                     f"{master} pins", f"sides {sorted(sides)}, layers {sorted(layers)}, rule one side on {face['layer']}")
        if len(sides) != 1:
            continue
        side = next(iter(sides))
        facing_wrong = []
        bands_open = []
        band_rooms = []
        pitch = row_pitch(design)
        for name, block_master, box in blocks:
            if block_master != master:
                continue
            component = design["components"].get(name) or design["components"].get(name.replace("[", "\\[").replace("]", "\\]"))
            orient = component["orient"] if component else None
            if orient not in TURNS:
                facing_wrong.append(f"{name} {orient}")
                continue
            front = TURNS[orient][side]
            nearest, distance = facing(box, front, blocks, design)
            if nearest is None or nearest[1] in face["never"] or distance < face["min_free_um"] * units:
                what = "the die edge" if nearest is None else nearest[0]
                facing_wrong.append(f"{name} {orient} faces {what} at {distance / units:.2f} um")
            if band <= 0:
                continue
            pin_band = front_band(box, front, band)
            covered = any(k[0] <= pin_band[0] + 1 and k[1] <= pin_band[1] + 1 and k[2] >= pin_band[2] - 1
                          and k[3] >= pin_band[3] - 1 for k in keepout_boxes)
            if not covered:
                bands_open.append(name)
            # Room left in the band for hold buffers: its row area less every cell in it but buffers. Filler
            # takes whatever is left once routed and gives way to any later repair, so it counts as room.
            room = sum(overlap_area((row[0], row[1], row[0] + row[2], row[1] + pitch), pin_band) for row in design["rows"])
            room -= sum(overlap_area(cell_box, pin_band) for _, cell_master, cell_box in cells
                        if overlaps(cell_box, pin_band)
                        and not matches(cell_master, face["band_buffers"] + face.get("band_free", [])))
            band_rooms.append((room / units ** 2, name))
        report.check(not facing_wrong, f"{master} pins face logic",
                     f"{len(facing_wrong)} of {counts.get(master, 0)} face no logic column {facing_wrong[:4]}")
        if band > 0:
            report.check(not bands_open, "pin band keep-outs",
                         f"{len(bands_open)} of {counts.get(master, 0)} bands of {band / units:.2f} um before the pins "
                         f"without a placement blockage {bands_open[:4]}")
            short = sorted(item for item in band_rooms if item[0] < face["hold_room_um2"])
            least = min(band_rooms)[0] if band_rooms else 0.0
            report.check(bool(band_rooms) and not short, "pin band room",
                         f"least {least:.1f} um2 free for hold buffers in a band, at least {face['hold_room_um2']} um2, "
                         f"{len(short)} bands short {[f'{n} {r:.1f}' for r, n in short[:3]]}")


def check_tiles(report, rules, design, macros, units):
    rule = rules["tiles"]
    blocks = blocks_of(design, macros, units)
    tiles = [(name, box) for name, master, box in blocks if master == rule["master"]]
    if not tiles:
        report.check(False, "tiles", f"no {rule['master']} in the DEF")
        return
    gaps = []
    for name, box in tiles:
        right = [other[0] - box[2] for other_name, other in tiles if other_name != name
                 and other[1] < box[3] and other[3] > box[1] and other[0] >= box[2] - 1]
        above = [other[1] - box[3] for other_name, other in tiles if other_name != name
                 and other[0] < box[2] and other[2] > box[0] and other[1] >= box[3] - 1]
        if right:
            gaps.append((name, "east", min(right)))
        if above:
            gaps.append((name, "north", min(above)))
    wide = [f"{name} {side} {gap / units:.3f} um" for name, side, gap in gaps if gap > rule["channel_max_um"] * units or gap < 0]
    widths = sorted({round(gap / units, 3) for _, _, gap in gaps})
    report.check(bool(gaps) and not wide, "tile channels",
                 f"{len(gaps)} channels of {widths} um, at most {rule['channel_max_um']} um {wide[:4]}")

    sides, _ = master_pin_sides(macros[rule["master"]])
    wrong = []
    for name, box in tiles:
        orient = design["components"][name]["orient"]
        if len(sides) != 1 or orient not in TURNS:
            wrong.append(f"{name} {orient}")
            continue
        nearest, distance = facing(box, TURNS[orient][next(iter(sides))], blocks, design)
        if nearest is None or nearest[1] != rule["bus_edge_faces"]:
            wrong.append(f"{name} {orient} faces {'the die edge' if nearest is None else nearest[0]}")
    report.check(not wrong, "tile bus edges",
                 f"{len(tiles) - len(wrong)} of {len(tiles)} face their strip's {rule['bus_edge_faces']} {wrong[:4]}")


# SCAN AT THE TOP
def check_scan_top(report, rules, design, macros, settings, mode):
    rule = rules["scan"]
    masters = {name: c["master"] for name, c in design["components"].items()}
    spares = check_spare_flops(report, rule, design, masters)
    plain = [name for name, master in masters.items() if matches(master, rule["plain_flops"]) and name not in spares]
    report.check(not plain, "plain flops", f"{len(plain)} flops without scan {plain[:5]}")
    scan = {name for name, master in masters.items() if matches(master, rule["scan_flops"]) and name not in spares}

    def is_output(component, pin):
        return macros.get(masters.get(component, ""), {}).get("pins", {}).get(pin, {}).get("direction", "") == "OUTPUT"

    loads, driver, net_of = {}, {}, {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            net_of[(component, pin)] = net
            if component == "PIN":
                if design["pins"].get(pin, {}).get("direction", "") == "INPUT":
                    driver[net] = (component, pin)
                else:
                    loads.setdefault(net, []).append((component, pin))
            elif is_output(component, pin):
                driver[net] = (component, pin)
            else:
                loads.setdefault(net, []).append((component, pin))

    def output_net(component):
        for pin in ("Y", "GCLK", "QN"):
            if (component, pin) in net_of:
                return net_of[(component, pin)]
        return None

    def terminals(net, budget):
        found, frontier, seen = [], [(net, 0)], {net}
        while frontier:
            current, cost = frontier.pop()
            for component, pin in loads.get(current, []):
                master = masters.get(component, "")
                if component == "PIN":
                    found.append(("port", pin))
                elif component in scan and pin == "SI":
                    found.append(("flop", component))
                elif master == rules["tiles"]["master"]:
                    if pin.startswith("scan_in["):
                        found.append(("tile", (component, pin)))
                elif matches(master, rule["buffers"]) or (matches(master, rule["gates"]) and cost < budget):
                    out = output_net(component)
                    if out and out not in seen:
                        seen.add(out)
                        frontier.append((out, cost + (0 if matches(master, rule["buffers"]) else 1)))
        return [item for item in found if item[0] != "port" or item[1].startswith("scan_out[")]

    enable = design["pins"].get(rule["enable"], {}).get("net")
    reached = set()
    if enable:
        frontier, seen = [enable], {enable}
        while frontier:
            current = frontier.pop()
            for component, pin in loads.get(current, []):
                if pin in ("SE",):
                    reached.add(component)
                elif matches(masters.get(component, ""), rule["buffers"]):
                    out = output_net(component)
                    if out and out not in seen:
                        seen.add(out)
                        frontier.append(out)
    gates = {name for name, master in masters.items() if matches(master, rule["clock_gates"])}
    missing = sorted((scan | gates) - reached)
    report.check(enable is not None and not missing, "test enables",
                 f"{len(scan)} scan flops and {len(gates)} clock gates, {len(missing)} not on {rule['enable']} {missing[:5]}")
    if mode == "floorplan":
        return

    def clock_root(component):
        net = net_of.get((component, "CLK"))
        for _ in range(32):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            if source == "PIN":
                return pin
            net = net_of.get((source, "CLK")) or net_of.get((source, "A"))
        return None

    # Chains of the tiles pass the clamps of their slice to the block ports: bits 2t and 2t+1 for tile t.
    problems = []
    tile_chains = rule["tile_chains"]
    for chain in range(tile_chains["count"]):
        tile = tile_chains["instance"].format(chain // tile_chains["per_tile"])
        pin = f"scan_in[{chain % tile_chains['per_tile']}]"
        found = terminals(design["pins"].get(rule["scan_in"].format(chain), {}).get("net"), 2)
        if found != [("tile", (tile, pin))]:
            problems.append(f"{rule['scan_in'].format(chain)} reaches {found[:2]}, not {tile}/{pin}")
        out_net = net_of.get((tile, f"scan_out[{chain % tile_chains['per_tile']}]"))
        found = terminals(out_net, 2) if out_net else []
        if found != [("port", rule["scan_out"].format(chain))]:
            problems.append(f"{tile}/scan_out[{chain % tile_chains['per_tile']}] reaches {found[:2]}")
    report.check(not problems, "tile chains through the clamps",
                 f"{tile_chains['count']} chains, {len(problems)} wrong {problems[:3]}")

    # The top's own chains: count, one clock each, balance among the chains of one clock, no flop of the
    # switched domain, and no synchroniser's first stage at the end.
    count = int(settings.get("scan_chains", rule["chains"]))
    report.check(count == rule["chains"], "chain setting", f"{count}, rule {rule['chains']}")
    switched = set()
    for group in rule.get("switched_groups", []):
        switched.update(design["groups"].get(group, []))
    seen = set()
    chains = []
    problems = []
    for chain in range(rule["first_chain"], rule["first_chain"] + count):
        net = design["pins"].get(rule["scan_in"].format(chain), {}).get("net")
        flops = []
        while True:
            found = terminals(net, 0) if net else []
            if not found and net:
                # The scan output gate stands between a chain's last flop and its port.
                found = [item for item in terminals(net, 1) if item[0] == "port"]
            if len(found) != 1:
                problems.append(f"chain {chain} after {len(flops)} flops reaches {found[:2] or 'nothing'}")
                break
            kind, item = found[0]
            if kind == "port":
                if item != rule["scan_out"].format(chain):
                    problems.append(f"chain {chain} ends at {item}")
                break
            if kind != "flop" or item in seen:
                problems.append(f"chain {chain} reaches {kind} {item}")
                break
            seen.add(item)
            flops.append(item)
            net = net_of.get((item, "QN"))
        roots = sorted({str(clock_root(flop)) for flop in flops})
        chains.append((chain, len(flops), roots))
        if len(roots) != 1 or roots[0] == "None":
            problems.append(f"chain {chain} has clocks {roots}")
        inside = [flop for flop in flops if flop in switched]
        if inside:
            problems.append(f"chain {chain} holds {len(inside)} flops of the switched domain")
        if flops and matches(unescape(flops[-1]), rule["end_exclude"]):
            problems.append(f"chain {chain} ends on {unescape(flops[-1])}")
    unchained = scan - seen
    report.check(not problems and not unchained, "top chains",
                 f"{[(c, n, r[0] if len(r) == 1 else r) for c, n, r in chains]}, {len(unchained)} scan flops outside "
                 f"the chains {problems[:3]}")
    by_clock = {}
    for chain, length, roots in chains:
        by_clock.setdefault(tuple(roots), []).append(length)
    spread = {roots[0] if len(roots) == 1 else str(roots): max(v) - min(v) for roots, v in by_clock.items()}
    report.check(bool(spread) and max(spread.values()) <= rule["max_imbalance"], "chain balance per clock",
                 f"spread {spread}, at most {rule['max_imbalance']}")


def check_routing(report, rules, design, layers):
    top = rules["routing"]["top_layer"]
    above = sorted(layer for layer in design["net_layers"] if layer_level(layers, layer) > layer_level(layers, top))
    nets = sorted({net for layer in above for net in design["net_layers"][layer]})
    report.check(not above, "signal wire layers",
                 f"wires on {sorted(design['net_layers'])}, {len(nets)} nets above {top} {nets[:5]}")



def read_figures(reports, stage):
    path = os.path.join(reports, stage + ".json")
    if not os.path.exists(path):
        return None
    with open(path) as source:
        return json.load(source)


def check_flow(report, rules, reports, stage, mode):
    # The stages stop on an unconstrained endpoint, an unmatched constraint, an illegal macro or an open
    # supply pin. Here their records must exist and be clean, so a stage that never ran also fails.
    for name in rules["flow"]["clean_reports"] if mode != "floorplan" else []:
        path = os.path.join(reports, name.format(stage=stage))
        if not os.path.exists(path):
            report.check(False, "flow record", f"{path} is missing")
            continue
        text = open(path).read().strip()
        report.check(text == "", "flow record", f"{os.path.basename(path)} {'is clean' if not text else 'has: ' + text.splitlines()[0]}")
    figures = read_figures(reports, stage)
    report.check(figures is not None, "stage figures", f"{stage}.json {'found' if figures else 'missing'}")


# BROKEN COPIES
# A copy of a DEF with one signal pin moved to the opposite side of the bounding box, a block mirrored the
# other way, a wire drawn across the notch, or every filler cell turned into logic, to see the checks fail.
def break_def(source, target, changes, units):
    text = open(source).read()
    for change in changes.split(","):
        kind, name = change.split(":", 1)
        escaped = re.escape(name.replace("[", "\\[").replace("]", "\\]")) + "|" + re.escape(name)
        if kind == "pin":
            die = read_def(source, wiring=False)["die"]
            pattern = re.compile(r"(^\s*- (?:" + escaped + r") \+ NET .*?\+ (?:PLACED|FIXED) \(\s*)(-?\d+)(\s+)(-?\d+)", flags=re.M | re.S)
            found = pattern.search(text)
            if not found:
                raise SystemExit(f"break: no pin {name}")
            x, y = float(found.group(2)), float(found.group(4))
            moved = (die[0] + die[2] - x, y) if abs(y - die[1]) > 1 and abs(y - die[3]) > 1 else (x, die[1] + die[3] - y)
            text = text[:found.start(2)] + str(int(moved[0])) + found.group(3) + str(int(moved[1])) + text[found.end(4):]
            print(f"break: pin {name} moved from ({x / units:.3f}, {y / units:.3f}) to "
                  f"({moved[0] / units:.3f}, {moved[1] / units:.3f}) um")
        elif kind == "tile":
            pattern = re.compile(r"(^\s*- (?:" + escaped + r") \S+ \+ (?:PLACED|FIXED|FIRM) \([^)]*\) )(\S+)", flags=re.M)
            found = pattern.search(text)
            if not found:
                raise SystemExit(f"break: no instance {name}")
            turned = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}.get(found.group(2), "N")
            text = text[:found.start(2)] + turned + text[found.end(2):]
            print(f"break: {name} mirrored from {found.group(2)} to {turned}")
        elif kind == "filler":
            text, count = re.subn(r"(^\s*- \S+ )FILLER\S*", lambda found: found.group(1) + name, text, flags=re.M)
            if not count:
                raise SystemExit("break: no filler cells")
            print(f"break: {count} filler cells become {name}")
        elif kind == "spare_clock":
            start = text.find("\nNETS ")
            connection = re.compile(r"\(\s*(?:" + escaped + r")\s+CLK\s*\)")
            found = connection.search(text, start)
            clock = re.compile(r"^\s*- clk\s", flags=re.M).search(text, start)
            if start < 0 or not found or not clock:
                raise SystemExit(f"break: no clock pin of {name} or no net clk")
            text = text[:found.start()] + text[found.end():]
            text = text[:clock.end()] + f"( {name} CLK ) " + text[clock.end():]
            print(f"break: {name}/CLK moved from its tie net to clk")
        elif kind == "spare_use":
            start = text.find("\nNETS ")
            net = re.compile(r"^\s*- rail_req\s", flags=re.M).search(text, start)
            if start < 0 or not net:
                raise SystemExit("break: no net rail_req")
            text = text[:net.end()] + f"( {name} QN ) " + text[net.end():]
            print(f"break: {name}/QN drives rail_req")
        elif kind == "wire":
            die = read_def(source, wiring=False)
            notch = notch_of(die)
            if notch is None:
                raise SystemExit("break: the outline has no notch")
            x0, y0, x1, y1 = (int(v) for v in notch[1])
            pattern = re.compile(r"(^\s*- (?:" + escaped + r")\s(?:[^;]*?))(\s*;)", flags=re.M | re.S)
            start = text.find("\nNETS ")
            found = pattern.search(text, start)
            if start < 0 or not found:
                raise SystemExit(f"break: no net {name}")
            wire = f" + ROUTED M3 ( {(x0 + x1) // 2} {y0 + 1000} ) ( {(x0 + x1) // 2} {y1 - 1000} )"
            text = text[:found.end(1)] + wire + text[found.end(1):]
            print(f"break: net {name} gets an M3 wire across the notch")
    with open(target, "w") as output:
        output.write(text)


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow's settings to the floorplan and scan rules.")
    parser.add_argument("--rules", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--stage", default=None)
    parser.add_argument("--mode", choices=("placed", "floorplan"), default="placed",
                        help="floorplan: before placement, without the placed and scan chain checks")
    parser.add_argument("--setting", action="append", default=[], help="NAME=VALUE from the flow")
    parser.add_argument("--break-def", help="write a broken copy instead: pin:NAME,tile:INSTANCE,wire:NET,filler:MASTER,spare_clock:INSTANCE,spare_use:INSTANCE")
    parser.add_argument("--out-def")
    args = parser.parse_args()

    if args.break_def:
        break_def(args.def_file, args.out_def, args.break_def, 1000.0)
        return 0

    with open(args.rules) as source:
        rules = json.load(source)
    settings = dict(item.split("=", 1) for item in args.setting)
    layers, macros = read_lefs(args.lef)
    design = read_def(args.def_file)
    units = design["units"]
    stage = args.stage or os.path.splitext(os.path.basename(args.def_file))[0]

    report = Report()
    print(f"floorplan rules {args.rules} on {args.def_file} ({args.mode})")
    if design["die"] is None or not design["rows"]:
        report.check(False, "DEF", "no die area or rows")
    else:
        check_outline(report, rules, design, units, settings, args.reports)
        if "notch" in rules["outline"]:
            check_notch(report, rules, design, macros, units)
        check_placement(report, rules, design, macros, units, args.mode)
        if "tiles" in rules:
            check_blocks(report, rules, design, macros, units, settings)
            check_tiles(report, rules, design, macros, units)
        else:
            check_macros(report, rules, design, macros, units)
        if "edges" in rules["pins"]:
            check_pin_edges(report, rules, design, units, settings)
        else:
            check_pins(report, rules, design, units, settings)
        check_layers(report, rules, design, layers, settings)
        check_routing(report, rules, design, layers)
        check_taps(report, rules, design, macros, units)
        if "tile_chains" in rules["scan"]:
            check_scan_top(report, rules, design, macros, settings, args.mode)
        else:
            check_scan(report, rules, design, macros, settings)
    check_flow(report, rules, args.reports, stage, args.mode)
    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
