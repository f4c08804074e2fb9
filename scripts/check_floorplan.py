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
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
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
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif name and pin and words[0] == "DIRECTION":
                    macros[name]["pins"][pin]["direction"] = words[1]
                elif name and pin and words[0] == "USE":
                    macros[name]["pins"][pin]["use"] = words[1]
                elif name and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return layers, macros


# DEF
def def_statements(path):
    # END lines carry no semicolon, so they get one to stand apart from the next statement.
    text = re.sub(r"^(\s*END\b[^\n;]*)$", r"\1 ;", open(path).read(), flags=re.M)
    return [statement.strip() for statement in re.split(r";\s*\n", text)]


def read_def(path):
    design = {"units": 1000.0, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {},
              "special_layers": set(), "stripes": []}
    section = None
    for statement in def_statements(path):
        words = statement.split()
        if not words:
            continue
        head = words[0]
        if head == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = None
            continue
        if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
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
            pin = {"net": None, "direction": "", "use": "SIGNAL", "layer": None, "place": None}
            for key in ("NET", "DIRECTION", "USE", "LAYER"):
                found = re.search(r"\+\s+" + key + r"\s+(\S+)", statement)
                if found:
                    pin[key.lower()] = found.group(1)
            found = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if found:
                pin["place"] = (float(found.group(2)), float(found.group(3)))
            found = re.search(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if found:
                pin["box"] = tuple(float(v) for v in found.groups())
            design["pins"][words[1]] = pin
        elif section == "NETS" and head == "-":
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            design["nets"][words[1]] = connections
        elif section == "SPECIALNETS" and head == "-":
            design["special_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))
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


def placed_utilisation(design, macros, units):
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    area = 0.0
    for component in design["components"].values():
        macro = macros.get(component["master"])
        if macro and (macro["class"].startswith("CORE") or macro["class"].startswith("BLOCK")):
            if "SPACER" in macro["class"] or component["master"].startswith(("FILLER", "DECAP")):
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


def check_placement(report, rules, design, macros, units):
    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in macros})
    report.check(not unknown, "cell views", f"{len(unknown)} masters without a LEF view {unknown[:5]}")
    unplaced = [name for name, c in design["components"].items() if c["place"] is None]
    report.check(not unplaced, "placed", f"{len(unplaced)} unplaced instances {unplaced[:5]}")
    utilisation = placed_utilisation(design, macros, units)
    most = rules["utilisation"]["placed_max"]
    report.check(utilisation <= most, "placed utilisation", f"{utilisation:.4f} of the core, at most {most}")

    outside = []
    x0, y0, x1, y1 = design["die"]
    keepouts = [[v * units for v in box] for box in rules.get("keepouts_um", [])]
    inside_keepout = []
    for name, component in design["components"].items():
        macro = macros.get(component["master"])
        if component["place"] is None or macro is None:
            continue
        left, bottom = component["place"]
        right = left + macro["size"][0] * units
        top = bottom + macro["size"][1] * units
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
    above = sorted(layer for layer in design["special_layers"] if layer_level(layers, layer) > layer_level(layers, top))
    report.check(not above, "supply layers", f"grid on {sorted(design['special_layers'])}")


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


def check_scan(report, rules, design, macros, settings):
    rule = rules["scan"]
    count = int(settings.get("scan_chains", rule["chains"]))
    report.check(count == rule["chains"], "chain setting", f"{count}, rule {rule['chains']}")

    masters = {name: c["master"] for name, c in design["components"].items()}
    plain = [name for name, master in masters.items() if matches(master, rule["plain_flops"])]
    report.check(not plain, "plain flops", f"{len(plain)} flops without scan {plain[:5]}")
    scan = {name for name, master in masters.items() if matches(master, rule["scan_flops"])}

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


def read_figures(reports, stage):
    path = os.path.join(reports, stage + ".json")
    if not os.path.exists(path):
        return None
    with open(path) as source:
        return json.load(source)


def check_flow(report, rules, reports, stage):
    # The stages stop on an unconstrained endpoint, an unmatched constraint, an illegal macro or an open
    # supply pin. Here their records must exist and be clean, so a stage that never ran also fails.
    for name in rules["flow"]["clean_reports"]:
        path = os.path.join(reports, name.format(stage=stage))
        if not os.path.exists(path):
            report.check(False, "flow record", f"{path} is missing")
            continue
        text = open(path).read().strip()
        report.check(text == "", "flow record", f"{os.path.basename(path)} {'is clean' if not text else 'has: ' + text.splitlines()[0]}")
    figures = read_figures(reports, stage)
    report.check(figures is not None, "stage figures", f"{stage}.json {'found' if figures else 'missing'}")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow's settings to the floorplan and scan rules.")
    parser.add_argument("--rules", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--stage", default=None)
    parser.add_argument("--setting", action="append", default=[], help="NAME=VALUE from the flow")
    args = parser.parse_args()

    with open(args.rules) as source:
        rules = json.load(source)
    settings = dict(item.split("=", 1) for item in args.setting)
    layers, macros = read_lefs(args.lef)
    design = read_def(args.def_file)
    units = design["units"]
    stage = args.stage or os.path.splitext(os.path.basename(args.def_file))[0]

    report = Report()
    print(f"floorplan rules {args.rules} on {args.def_file}")
    if design["die"] is None or not design["rows"]:
        report.check(False, "DEF", "no die area or rows")
    else:
        check_outline(report, rules, design, units, settings, args.reports)
        check_placement(report, rules, design, macros, units)
        check_macros(report, rules, design, macros, units)
        check_pins(report, rules, design, units, settings)
        check_layers(report, rules, design, layers, settings)
        check_taps(report, rules, design, macros, units)
        check_scan(report, rules, design, macros, settings)
    check_flow(report, rules, args.reports, stage)
    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
