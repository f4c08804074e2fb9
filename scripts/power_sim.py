#!/usr/bin/env python3

import argparse
import hashlib
import os
import re
import shutil
import sys
import time

KIT_MODEL_FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
THRESHOLDS = ["R", "L", "SL"]
REGISTER_CELL = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)\w*_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def fail(message):
    print(f"power_sim: {message}", file=sys.stderr)
    sys.exit(1)


# KIT MODELS
# The kit ships models of its regular threshold only. The low and super-low cells share their
# function, so each is a renamed copy, and the primitives are written once.
def write_cell_models(model_dir, path):
    seen = set()

    def keep_first(match):
        name = re.match(r"primitive\s+(\w+)", match.group(0)).group(1)
        if name in seen:
            return ""
        seen.add(name)
        return match.group(0)

    with open(path, "w") as out:
        for threshold in THRESHOLDS:
            for name in KIT_MODEL_FILES:
                source = os.path.join(model_dir, name)
                if not os.path.isfile(source):
                    fail(f"kit model {source} is missing")
                text = open(source).read()
                text = re.sub(r"primitive .*?endprimitive", keep_first, text, flags=re.S)
                if threshold != "R":
                    text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text)
                out.write(text + "\n")


# NETLIST REGISTERS
def instance_text(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    fail("unterminated instance in the netlist")


def registers(netlist):
    text = open(netlist).read()
    found = []
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2)
        if not REGISTER_CELL.match(cell):
            continue
        pins = dict((pin, net.strip()) for pin, net in PIN.findall(instance_text(text, match.end() - 1)))
        output = pins.get("QN", pins.get("Q"))
        # An unused spare flop has its output open and holds an unknown for ever; once a change uses it, it
        # is watched like any other register.
        if output is None and name.lstrip("\\").startswith("spare_"):
            continue
        if output is None:
            fail(f"register {name} in {netlist} has no output connected")
        found.append((name.lstrip("\\").strip(), output))
    if not found:
        fail(f"no registers found in {netlist}")
    return found


def reference(scope, net):
    if net.startswith("\\"):
        return f"{scope}.{net} "
    return f"{scope}.{net}"


def write_state(path, vector, scope, found, names):
    with open(path, "w") as out:
        out.write(f"wire [{len(found) - 1}:0] {vector};\n")
        for index, (_, net) in enumerate(found):
            out.write(f"assign {vector}[{index}] = {reference(scope, net)};\n")
        if names:
            out.write(f"string {vector}_name [{len(found)}] = '{{\n")
            out.write(",\n".join('  "' + name.replace("\\", "\\\\") + '"' for name, _ in found))
            out.write("\n};\n")


# NETLIST COPIES
def rename_module(source, path, old, new):
    text = open(source).read()
    text, count = re.subn(rf"^module\s+{old}\b", f"module {new}", text, flags=re.M)
    if count != 1:
        fail(f"{source} holds {count} modules named {old}")
    open(path, "w").write(text)


# A scratch copy in which the clamp register never closes: its data input is tied to the open value.
def open_clamps(source, path):
    text = open(source).read()
    match = re.search(r"^\s*\w+\s+\\u_power_seq\.clamp_q\S*\s*\(", text, flags=re.M)
    if not match:
        fail(f"no clamp register u_power_seq.clamp_q in {source}")
    body = instance_text(text, match.end() - 1)
    broken, count = re.subn(r"\.D\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".D(1'b0)", body)
    if count != 1:
        fail("clamp register has no single data pin")
    open(path, "w").write(text[:match.end() - 1] + broken + text[match.end() - 1 + len(body):])


def record_netlists(out, netlists):
    with open(os.path.join(out, "netlists.txt"), "w") as record:
        for netlist in netlists:
            digest = hashlib.md5(open(netlist, "rb").read()).hexdigest()
            stamp = time.strftime("%Y-%m-%d %H:%M", time.gmtime(os.path.getmtime(netlist)))
            record.write(f"{netlist} {stamp} UTC md5 {digest}\n")
            print(f"power_sim: {netlist} of {stamp} UTC, md5 {digest}")


def write_list(out, files):
    with open(os.path.join(out, "files.f"), "w") as listing:
        listing.write(f"+incdir+{out}\n")
        listing.write("\n".join(files) + "\n")


def prepare(args):
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    cells = os.path.join(out, "cells.v")
    write_cell_models(args.kit_models, cells)
    sources = [os.path.abspath(name) for name in args.sources]
    for name in sources:
        if not os.path.isfile(name):
            fail(f"source {name} is missing")

    if args.bench == "rtl":
        write_list(out, [cells] + sources)
        print(f"power_sim: RTL run prepared in {out}")
        return

    for netlist in (args.top_netlist, args.tile_netlist):
        if not netlist or not os.path.isfile(netlist):
            fail(f"netlist {netlist} is missing")
    record_netlists(out, [args.top_netlist, args.tile_netlist])

    # The run reads its own copy, so that a layout step rewriting a netlist cannot change it midway.
    top = os.path.join(out, "top_netlist.v")
    if args.open_clamps:
        open_clamps(args.top_netlist, top)
    else:
        shutil.copyfile(args.top_netlist, top)

    tile = os.path.join(out, "tile_netlist.v")
    if args.bench == "power":
        rename_module(args.tile_netlist, tile, "asm_tile", "asm_tile_netlist")
        write_state(os.path.join(out, "tile_state.svh"), "tile_state", "u_netlist", registers(tile), names=False)
        write_state(os.path.join(out, "top_state.svh"), "top_state", "bench.dut", registers(top), names=True)
    else:
        shutil.copyfile(args.tile_netlist, tile)
    files = [cells, top, tile]
    write_list(out, files + sources)
    print(f"power_sim: {args.bench} run prepared in {out} from {args.top_netlist} and {args.tile_netlist}")


# VERDICT
def judge(args):
    if not os.path.isfile(args.log):
        fail(f"log {args.log} is missing")
    if not os.path.isfile(args.exit_code):
        fail(f"exit code file {args.exit_code} is missing")
    code = open(args.exit_code).read().strip()
    lines = open(args.log, errors="replace").read().splitlines()
    problems = []
    if code != "0":
        problems.append(f"the simulator exited with {code or 'nothing'}")
    problems += [line for line in lines if "FAIL" in line]
    if not any(line.strip() == args.pass_line for line in lines):
        problems.append(f"no line '{args.pass_line}'")

    summary = [line for line in lines if args.summary and line.startswith(args.summary)]
    if not args.summary:
        pass
    elif not summary:
        problems.append(f"no line '{args.summary}'")
    else:
        fields = summary[-1].split()[len(args.summary.split()):]
        figures = dict(zip(fields[0::2], fields[1::2]))
        for key, least in (item.split("=") for item in args.at_least):
            if key not in figures:
                problems.append(f"summary has no {key}")
            elif int(figures[key]) < int(least):
                problems.append(f"{key} is {figures[key]}, at least {least} needed")
        print(summary[-1])

    # Aligned read bases of the workload's steady interval against 16 lanes of W-24 bases per W cycles.
    if args.throughput:
        figures = dict(line.split()[1:3] for line in lines if line.startswith("FIGURE ") and len(line.split()) == 3)
        needed = ("window_bases", "aligned_bases", "aligned_cycles")
        if any(key not in figures for key in needed):
            problems.append("no FIGURE line of " + ", ".join(key for key in needed if key not in figures))
        else:
            width, bases, cycles = (int(figures[key]) for key in needed)
            print(f"throughput: {bases} bases in {cycles} cycles at W = {width}, {bases / cycles:.3f} a cycle")
            if width != args.throughput:
                problems.append(f"the cases are for W = {width}, not {args.throughput}")
            elif bases * width < 16 * (width - 24) * cycles:
                problems.append(f"throughput {bases / cycles:.3f} bases a cycle, at least {16 * (width - 24) / width:.3f} needed")

    if args.expect_failure:
        if not problems:
            fail(f"{args.log}: the run passed, but it was expected to fail")
        if args.expect_line and not any(re.search(args.expect_line, line) for line in lines):
            fail(f"{args.log}: the run failed, but no line matches '{args.expect_line}'")
        print(f"power_sim: {args.log} failed as expected:")
        for problem in problems[:5]:
            print(f"  {problem}")
        return
    if problems:
        for problem in problems[:20]:
            print(f"  {problem}", file=sys.stderr)
        fail(f"{args.log}: FAIL")
    print(f"power_sim: {args.log}: PASS")


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("prepare")
    step.add_argument("--bench", choices=["power", "netlist", "rtl"], required=True)
    step.add_argument("--top-netlist")
    step.add_argument("--tile-netlist")
    step.add_argument("--kit-models", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--open-clamps", action="store_true")
    step.add_argument("sources", nargs="*")

    step = steps.add_parser("judge")
    step.add_argument("--log", required=True)
    step.add_argument("--exit-code", required=True)
    step.add_argument("--pass-line", required=True)
    step.add_argument("--summary", help="first words of the line of figures that --at-least reads")
    step.add_argument("--at-least", nargs="*", default=[])
    step.add_argument("--throughput", type=int, metavar="W", help="the workload's steady rate at window width W")
    step.add_argument("--expect-failure", action="store_true")
    step.add_argument("--expect-line", help="with --expect-failure, a pattern that a line of the log must match")

    args = parser.parse_args()
    if args.step == "prepare":
        prepare(args)
    else:
        judge(args)


if __name__ == "__main__":
    main()
