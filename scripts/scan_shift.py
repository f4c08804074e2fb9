#!/usr/bin/env python3
import argparse
import gzip
import json
import os
import re
import sys


# NETLIST
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_$]*)\s*\(((?:\\\S+\s|[^()])*)\)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def bus_range(text):
    found = re.match(r"\s*\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*(.*)$", text, flags=re.S)
    if not found:
        return None, text
    return (int(found.group(1)), int(found.group(2))), found.group(3)


def range_bits(name, span):
    if span is None:
        return [name]
    msb, lsb = span
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def split_top_level(text):
    parts, depth, current = [], 0, []
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    parts.append("".join(current))
    return [part.strip() for part in parts if part.strip()]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # bit name -> direction
        self.port_order = []     # (name, direction, span)
        self.buses = {}          # name -> span
        self.instances = []      # (master, name, {pin: [bits]})

    def expression_bits(self, text):
        # Bits of a connection, most significant first, as written in a concatenation.
        text = text.strip()
        if not text:
            return []
        if text.startswith("{") and text.endswith("}"):
            bits = []
            for part in split_top_level(text[1:-1]):
                bits.extend(self.expression_bits(part))
            return bits
        constant = re.match(r"^(\d+)'[bB]([01xXzZ_]+)$", text)
        if constant:
            digits = constant.group(2).replace("_", "").rjust(int(constant.group(1)), "0")
            return [f"1'b{d}" for d in digits[-int(constant.group(1)):]]
        constant = re.match(r"^(\d+)'[hHdD]([0-9a-fA-F_]+)$", text)
        if constant:
            width = int(constant.group(1))
            base = 16 if constant.group(0)[len(constant.group(1)) + 1] in "hH" else 10
            value = int(constant.group(2).replace("_", ""), base)
            return [f"1'b{(value >> i) & 1}" for i in range(width - 1, -1, -1)]
        name, rest = (text[1:].split(None, 1) + [""])[:2] if text.startswith("\\") else \
            re.match(r"^([A-Za-z_][A-Za-z0-9_$]*)(.*)$", text, flags=re.S).groups()
        rest = rest.strip()
        if rest:
            index = re.match(r"^\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]$", rest)
            if not index:
                raise ValueError(f"{self.name}: cannot read connection '{text}'")
            if index.group(2) is None:
                return [f"{name}[{index.group(1)}]"]
            return range_bits(name, (int(index.group(1)), int(index.group(2))))
        return range_bits(name, self.buses.get(name))


def read_netlists(paths):
    modules = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = strip_comments(source.read())
        for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S):
            statements = body.split(";")
            header = re.match(r"\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)", statements[0])
            module = Module(header.group(1).lstrip("\\"))
            for statement in statements[1:]:
                statement = statement.strip()
                if not statement:
                    continue
                keyword = statement.split(None, 1)[0]
                if keyword in ("input", "output", "inout", "wire"):
                    span, rest = bus_range(statement[len(keyword):])
                    for name in split_top_level(rest):
                        name = name.strip().lstrip("\\")
                        if span is not None:
                            module.buses[name] = span
                        if keyword != "wire":
                            module.port_order.append((name, keyword, span))
                            for bit in range_bits(name, span):
                                module.ports[bit] = keyword
                elif keyword == "assign":
                    left, right = statement[len(keyword):].split("=", 1)
                    left_bits = module.expression_bits(left)
                    right_bits = module.expression_bits(right)
                    for target, source_bit in zip(left_bits, right_bits):
                        module.instances.append(("ASSIGN", f"assign:{target}", {"A": [source_bit], "Y": [target]}))
                else:
                    found = re.match(r"^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$",
                                     statement, flags=re.S)
                    if not found:
                        raise ValueError(f"{path}: cannot read statement '{statement[:80]}'")
                    pins = {pin: module.expression_bits(expression)
                            for pin, expression in CONNECTION.findall(found.group(3))}
                    module.instances.append((found.group(1).lstrip("\\"), found.group(2).lstrip("\\"), pins))
            modules[module.name] = module
    return modules


# CELL KINDS
def cell_kind(master):
    if master == "ASSIGN":
        return ("wire", 0)
    for prefix, kind in (("SDFH", ("scan", 1)), ("SDFL", ("scan", 1)), ("BUF", ("wire", 0)), ("HB", ("wire", 0)),
                         ("CKINV", ("wire", 1)), ("INV", ("wire", 1)), ("NAND", ("gate", 1)), ("NOR", ("gate", 1)),
                         ("AND", ("gate", 0)), ("OR", ("gate", 0))):
        if master.startswith(prefix):
            return kind
    return None


class Graph:
    # Loads and drivers of every net of one module.
    def __init__(self, module, modules):
        self.module = module
        self.loads = {}
        self.driven = {}
        for index, (master, name, pins) in enumerate(module.instances):
            child = modules.get(master)
            for pin, bits in pins.items():
                if child is not None:
                    pin_bits = range_bits(pin, child.buses.get(pin))
                    direction = child.ports.get(pin_bits[0], "input")
                    outputs = direction == "output"
                else:
                    pin_bits = [pin]
                    outputs = pin in OUTPUT_PINS or pin.startswith("rdata_out")
                for pin_bit, net in zip(pin_bits, bits):
                    if outputs:
                        self.driven[(index, pin_bit)] = net
                    else:
                        self.loads.setdefault(net, []).append((index, pin_bit))
        # An unused spare flop has its output open and is on no chain.
        self.scan_flops = {index for index, (master, name, pins) in enumerate(module.instances)
                           if cell_kind(master) == ("scan", 1)
                           and not (name.startswith("spare_") and not pins.get("QN"))}

    def output_net(self, index, pin="Y"):
        return self.driven.get((index, pin))


# CHAINS
class ChainError(Exception):
    pass


def next_terminals(graph, net, modules, hard_limit=400):
    # Terminals reachable from a net through buffers and inverters, or failing that through one or two simple
    # gates (the clamps). A terminal is a scan flop's SI, a block's scan input or a scan output port.
    for budget in (0, 1, 2):
        found = []
        frontier = [(net, 0, 0)]
        seen = {net}
        while frontier:
            current, inversions, cost = frontier.pop()
            if graph.module.ports.get(current) == "output" and current.startswith("scan_out["):
                found.append(("port", current, inversions))
            for index, pin in graph.loads.get(current, []):
                master, name, _ = graph.module.instances[index]
                if master in modules:
                    if pin.startswith("scan_in["):
                        found.append(("block", (index, pin), inversions))
                    continue
                kind = cell_kind(master)
                if kind is None:
                    continue
                if kind[0] == "scan":
                    if pin == "SI":
                        found.append(("flop", index, inversions))
                    continue
                step_cost = cost + (1 if kind[0] == "gate" else 0)
                if step_cost > budget:
                    continue
                out = graph.output_net(index)
                if out is None or out in seen:
                    continue
                seen.add(out)
                if len(seen) > hard_limit:
                    break
                frontier.append((out, inversions + kind[1], step_cost))
        if found:
            return found, budget
    return [], None


def trace_chain(top, graphs, modules, start_port, end_ports, visited):
    # Follows one chain from its input port through the flops and blocks to an output port. Returns the
    # flops in order (as instance paths), the number of inverting stages and the output port reached.
    graph = graphs[top]
    net = start_port
    path = []            # (graph, instance index of the block) entered, innermost last
    flops = []
    inversions = 0
    for _ in range(1_000_000):
        found, _ = next_terminals(graph, net, modules)
        if len(found) != 1:
            where = "/".join(parent.module.instances[i][1] for parent, i in path) or graph.module.name
            what = "no scan flop, block pin or output port" if not found else \
                f"{len(found)} terminals ({', '.join(describe(graph, t) for t in found[:4])})"
            raise ChainError(f"after {len(flops)} flops, net {net} in {where} reaches {what}")
        kind, item, extra = found[0]
        inversions += extra
        if kind == "flop":
            name = "/".join([p[0].module.instances[p[1]][1] for p in path] + [graph.module.instances[item][1]])
            if name in visited:
                raise ChainError(f"flop {name} is reached twice")
            visited.add(name)
            flops.append(name)
            inversions += 1
            net = graph.output_net(item, "QN")
            if net is None:
                raise ChainError(f"flop {name} drives no net")
            continue
        if kind == "block":
            index, pin = item
            master = graph.module.instances[index][0]
            path.append((graph, index))
            graph = graphs[master]
            net = pin
            continue
        if not path:
            if item not in end_ports:
                raise ChainError(f"after {len(flops)} flops the chain reaches port {item}, not {end_ports}")
            return flops, inversions, item
        parent, index = path.pop()
        net = parent.driven.get((index, item))
        graph = parent
        if net is None:
            raise ChainError(f"block pin {item} of {parent.module.instances[index][1]} drives no net")
    raise ChainError("chain does not end")


def describe(graph, terminal):
    kind, item, _ = terminal
    if kind == "flop":
        return graph.module.instances[item][1] + "/SI"
    if kind == "block":
        return graph.module.instances[item[0]][1] + "/" + item[1]
    return "port " + item


def scan_flop_count(graphs, modules, top):
    total = 0
    for index, (master, _, _) in enumerate(graphs[top].module.instances):
        if master in modules and master != top:
            total += scan_flop_count(graphs, modules, master)
    return total + len(graphs[top].scan_flops)


def derive_chains(netlists, top, chains):
    modules = read_netlists(netlists)
    if top not in modules:
        raise ChainError(f"no module {top} in {netlists}")
    graphs = {name: Graph(module, modules) for name, module in modules.items()}
    visited = set()
    found = []
    for chain in chains:
        flops, inversions, end = trace_chain(top, graphs, modules, f"scan_in[{chain}]", [f"scan_out[{chain}]"], visited)
        found.append({"chain": chain, "length": len(flops), "inverted": inversions % 2,
                      "first": flops[0] if flops else "", "middle": flops[len(flops) // 2] if flops else "",
                      "last": flops[-1] if flops else ""})
    total = scan_flop_count(graphs, modules, top)
    return modules, found, total - len(visited)


# SIMULATION FILES
def cell_models(model_dir, thresholds, used_masters):
    # The kit ships the RVT models only. The other thresholds have the same function, so their models are
    # copies under their own names. Primitives are defined once across all files.
    text = ""
    for path in sorted(os.listdir(model_dir)):
        if re.match(r"asap7sc7p5t_.*_RVT_.*\.v$", path):
            text += open(os.path.join(model_dir, path)).read() + "\n"
    primitives = {}
    for found in re.finditer(r"\bprimitive\s+(\w+).*?\bendprimitive\b", text, flags=re.S):
        primitives.setdefault(found.group(1), found.group(0))
    modules = re.sub(r"\bprimitive\s+\w+.*?\bendprimitive\b", "", text, flags=re.S)
    output = ["`timescale 1ns/1ps"] + list(primitives.values())
    for threshold in thresholds:
        output.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", modules))
    defined = set(re.findall(r"^\s*module\s+(\w+)", "\n".join(output), flags=re.M))
    # Taps, fillers and decaps have no function and no model.
    physical = {master for master in used_masters - defined if re.match(r"^(TAPCELL|FILLER|DECAP)", master)}
    output += [f"module {master} ();\nendmodule" for master in sorted(physical)]
    return "\n".join(output), sorted(used_masters - defined - physical)


def dut_instance(module, clocks, holds):
    lines = [f"  {module.name} dut ("]
    connections = []
    for name, direction, span in module.port_order:
        if name in clocks:
            value = "clk"
        elif name == "scan_in":
            value = "scan_in"
        elif name == "scan_out":
            value = "scan_out"
        elif name in holds:
            value = f"1'b{holds[name]}"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    lines.append(",\n".join(connections))
    lines.append("  );")
    return "\n".join(lines) + "\n"


def prepare(args):
    chains = list(range(args.chains))
    reference = args.reference or args.netlist
    try:
        modules, found, unchained = derive_chains(reference, args.top, chains)
    except ChainError as error:
        print(f"SCAN SHIFT FAIL: chain trace: {error}")
        return 1
    for chain in found:
        print(f"chain {chain['chain']}: {chain['length']} flops, {'inverted' if chain['inverted'] else 'true'} "
              f"at the output, from {chain['first']} to {chain['last']}")
    if unchained:
        print(f"SCAN SHIFT FAIL: {unchained} scan flops are on no chain")
        return 1
    if reference != args.netlist:
        modules = read_netlists(args.netlist)
        print(f"expectations from {' '.join(reference)}, simulating {' '.join(args.netlist)}")

    os.makedirs(args.out, exist_ok=True)
    used = {master for module in modules.values() for master, _, _ in module.instances} - set(modules) - {"ASSIGN"}
    models, missing = cell_models(args.cell_models, args.thresholds, used)
    given = {name for path in args.models for name in re.findall(r"^\s*module\s+(\w+)", open(path).read(), flags=re.M)}
    missing = [m for m in missing if m not in given]
    if missing:
        print(f"SCAN SHIFT FAIL: no simulation model for {missing[:8]}")
        return 1
    with open(os.path.join(args.out, "cells.v"), "w") as target:
        target.write(models)

    holds = dict(item.split("=", 1) for item in args.hold)
    margin = args.margin
    cycles = max(chain["length"] for chain in found) + margin + 2
    with open(os.path.join(args.out, "scan_chains.svh"), "w") as target:
        target.write(f"localparam int CHAINS = {len(found)};\n")
        target.write(f"localparam int CYCLES = {cycles};\n")
        target.write(f"localparam int CHECKED = {margin};\n")
        target.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(c["length"]) for c in found) + "};\n")
        target.write("localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(c["inverted"]) for c in found) + "};\n")
    with open(os.path.join(args.out, "scan_dut.svh"), "w") as target:
        target.write(dut_instance(modules[args.top], args.clock, holds))
    with open(os.path.join(args.out, "chains.json"), "w") as target:
        json.dump(found, target, indent=1)
    with open(os.path.join(args.out, "files.f"), "w") as target:
        target.write(f"+incdir+{os.path.abspath(args.out)}\n")
        for path in [os.path.join(args.out, "cells.v")] + args.models + args.netlist + [args.bench]:
            target.write(os.path.abspath(path) + "\n")
    print(f"scan shift: {len(found)} chains, {cycles} cycles, files in {args.out}")
    return 0


# CUT LINK
# A copy of a netlist with the scan input of one flop tied low, for seeing the check fail.
def cut(args):
    chains = json.load(open(os.path.join(args.chains_from, "chains.json")))
    chain = next(item for item in chains if item["chain"] == args.chain)
    flop = chain["middle"].split("/")[-1]
    text = open(args.netlist).read()
    pattern = re.compile(r"(\s\\?" + re.escape(flop) + r"\s*\((?:[^;]*?))\.SI\(((?:\\\S+\s|[^()])*)\)", flags=re.S)
    text, count = pattern.subn(lambda found: found.group(1) + ".SI(1'b0)", text, count=1)
    if count != 1:
        print(f"cut: flop {flop} not found in {args.netlist}")
        return 1
    with open(args.out, "w") as target:
        target.write(text)
    print(f"cut: scan input of {flop}, in the middle of chain {args.chain}, tied low in {args.out}")
    return 0


# RESULT
def judge(args):
    with open(os.path.join(args.out, "chains.json")) as source:
        expected = {chain["chain"]: chain for chain in json.load(source)}
    if not os.path.exists(args.log):
        print(f"SCAN SHIFT FAIL: no simulation log {args.log}")
        return 1
    text = open(args.log, errors="replace").read()
    code = open(args.exit_code).read().strip() if os.path.exists(args.exit_code) else "missing"
    results = {}
    for found in re.finditer(r"^SCAN CHAIN (\d+) length (\d+) inverted (\d) first_known (-?\d+) "
                             r"checked (\d+) mismatches (\d+) unknown (\d+)$", text, flags=re.M):
        chain, length, inverted, first_known, checked, mismatches, unknown = (int(v) for v in found.groups())
        results[chain] = (length, inverted, first_known, checked, mismatches, unknown)
    failures = []
    rows = []
    for chain, item in sorted(expected.items()):
        if chain not in results:
            failures.append(f"chain {chain}: no result line")
            continue
        length, inverted, first_known, checked, mismatches, unknown = results[chain]
        ok = (length == item["length"] and inverted == item["inverted"] and checked >= args.margin
              and mismatches == 0 and unknown == 0 and first_known == length - 1)
        rows.append(f"{chain:>5}  {length:>6}  {'yes' if inverted else 'no':>8}  {first_known + 1:>11}  "
                    f"{checked:>7}  {mismatches + unknown:>6}  {'pass' if ok else 'FAIL'}")
        if not ok:
            failures.append(f"chain {chain}: length {length}, first known after {first_known + 1} cycles, "
                            f"{mismatches} wrong and {unknown} unknown of {checked}")
    if "SCAN SHIFT DONE" not in text:
        failures.append("the testbench did not finish")
    if code != "0":
        failures.append(f"simulator exit {code}")
    print("chain  length  inverted  first known  checked  errors  result")
    print("\n".join(rows))
    for failure in failures:
        print(failure)
    print("SCAN SHIFT " + ("FAIL" if failures else "PASS") + f": {len(expected)} chains")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of a netlist.")
    sub = parser.add_subparsers(dest="step", required=True)
    step = sub.add_parser("prepare")
    step.add_argument("--netlist", nargs="+", required=True, help="netlists to simulate, the top's first")
    step.add_argument("--reference", nargs="+", help="netlists whose chains give the expectations")
    step.add_argument("--top", required=True)
    step.add_argument("--chains", type=int, required=True)
    step.add_argument("--clock", action="append", default=[])
    step.add_argument("--hold", action="append", default=[], help="PORT=VALUE held during shift")
    step.add_argument("--cell-models", required=True)
    step.add_argument("--thresholds", nargs="+", default=["R", "L", "SL"])
    step.add_argument("--models", nargs="*", default=[])
    step.add_argument("--bench", required=True)
    step.add_argument("--margin", type=int, default=96)
    step.add_argument("--out", required=True)
    step = sub.add_parser("judge")
    step.add_argument("--out", required=True)
    step.add_argument("--log", required=True)
    step.add_argument("--exit-code", required=True, help="file holding the simulator's exit code")
    step.add_argument("--margin", type=int, default=96)
    step = sub.add_parser("cut")
    step.add_argument("--netlist", required=True)
    step.add_argument("--chains-from", required=True, help="folder of a prepared run")
    step.add_argument("--chain", type=int, default=0)
    step.add_argument("--out", required=True)
    args = parser.parse_args()
    return {"prepare": prepare, "judge": judge, "cut": cut}[args.step](args)


if __name__ == "__main__":
    sys.exit(main())
