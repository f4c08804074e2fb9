#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))

# A reader's message that means it dropped or refused data: OpenROAD's warnings and errors, a Tcl error,
# KLayout's warnings.
COMPLAINT = re.compile(r"^\[(WARNING|ERROR) |^Error|^Warning|^ERROR")


def views(args):
    design = args.design
    found = [(f"{design}.gds", "gds"), (f"{design}.lef", "lef"), (f"{design}.lef", "abstract")]
    found += [(f"{design}_{corner}.lib", "lib") for corner in ("ss", "tt", "ff")]
    found += [(f"{design}.v", "netlist"), (f"{design}_physical.v", "physical"), (f"{design}.spef", "spef")]
    found += [(f"{design}_{mode}.sdc", "sdc") for mode in args.modes]
    found += [(f"{design}.upf", "upf")]
    return [(name, kind) for name, kind in found if not args.only or name in args.only]


def command(args, path, kind):
    environment = dict(os.environ, HANDOFF_KIND=kind, HANDOFF_FILE=path, HANDOFF_DESIGN=args.design,
                       HANDOFF_TECH_LEF=args.tech_lef, HANDOFF_CELL_LEFS=" ".join(args.cell_lefs),
                       HANDOFF_MACRO_LEFS=" ".join(args.macro_lefs), HANDOFF_LIBS=" ".join(args.libs),
                       HANDOFF_SUPPLIES=" ".join(args.supplies))
    openroad = ["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit"]
    if kind == "gds":
        environment.update(HANDOFF_SIZE=" ".join(args.size), HANDOFF_BLACK_BOXES=args.black_boxes or "",
                           HANDOFF_BLOCKS=" ".join(args.blocks))
        return ["klayout", "-zz", "-r", os.path.join(HERE, "handoff_gds.py")], environment
    if kind == "abstract":
        environment.update(CHECK_OUT=os.path.join(args.out, "abstract"), CHECK_TECH_LEF=args.tech_lef,
                           CHECK_LEF=path, CHECK_MACRO=args.design, CHECK_SIDES=" ".join(args.abstract_sides),
                           CHECK_DEF=args.abstract_def or "", CHECK_GAP=str(args.abstract_gap),
                           CHECK_MAX_INSET=str(args.abstract_inset), CHECK_STANDIN_DEPTH=str(args.standin_depth),
                           CHECK_PINS=" ".join(args.abstract_pins), CHECK_TRACKS=args.tracks,
                           CHECK_LAYERS=args.layers)
        return openroad + [os.path.join(HERE, "abstract_check.tcl")], environment
    if kind == "upf":
        # The power intent goes to the reader that takes it through every layout stage; the open reader
        # refuses the supply states and the isolation's supply options.
        reader = args.upf_reader.split() + ["-no_init", "-no_splash", "-threads", str(args.threads), "-exit"]
        return reader + [os.path.join(HERE, "handoff_read.tcl")], environment
    return openroad + [os.path.join(HERE, "handoff_read.tcl")], environment


# The verdict of one session: it must end well, reach the end of its read, and the reader may not complain
# while it reads the view. A physical read loads no timing model, so its link notes every master without
# one, which is taken.
def judge(kind, path, code, lines):
    details = [line[len("handoff: "):] for line in lines if line.startswith("handoff: ")
               and not line.startswith(("handoff: begin", "handoff: end"))]
    if kind == "abstract":
        failed = [line for line in lines if line.startswith("FAIL")]
        passed = [line.split(":")[0].split(None, 1)[1] for line in lines if line.startswith("PASS")]
        if code or failed:
            return False, "; ".join(failed) or f"exit {code}: {lines[-1] if lines else ''}"
        return True, f"{', '.join(passed)} pass"
    inside = False
    reached = False
    complaints = []
    for line in lines:
        if line == f"handoff: begin {path}":
            inside = True
        elif line == f"handoff: end {path}":
            inside = False
            reached = True
        elif inside and COMPLAINT.search(line):
            if not (kind == "physical" and re.match(r"\[WARNING ORD-2011\] LEF master \S+ has no liberty cell", line)):
                complaints.append(line)
    errors = [line for line in lines if line.startswith("Error") or line.startswith("[ERROR")]
    if complaints:
        return False, "; ".join([f"{len(complaints)} complaints while reading, first: {complaints[0]}"] + details)
    if not reached:
        return False, "; ".join([f"the read did not end: {(errors or lines[-1:] or [''])[0]}"] + details)
    if code:
        return False, "; ".join(details or errors or [f"exit {code}"])
    return True, "; ".join(details)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lefs", nargs="+", required=True)
    parser.add_argument("--macro-lefs", nargs="*", default=[])
    parser.add_argument("--libs", nargs="+", required=True, help="timing models for the netlist's cells")
    parser.add_argument("--supplies", nargs="+", required=True)
    parser.add_argument("--size", nargs=2, required=True, help="width and height of the abstract, um")
    parser.add_argument("--black-boxes", help="cells that ship no layout, as a regular expression")
    parser.add_argument("--blocks", nargs="*", default=[])
    parser.add_argument("--abstract-sides", nargs="+", choices=("notch", "east", "north"), required=True,
                        help="where the abstract's neighbours stand")
    parser.add_argument("--abstract-def")
    parser.add_argument("--abstract-pins", nargs="+", required=True)
    parser.add_argument("--abstract-gap", type=float, default=1.0)
    parser.add_argument("--abstract-inset", type=float, default=0.5)
    parser.add_argument("--standin-depth", type=float, default=10.0)
    parser.add_argument("--tracks", required=True)
    parser.add_argument("--layers", required=True)
    parser.add_argument("--only", nargs="*", help="check only these files")
    parser.add_argument("--upf-reader", default="openroad", help="command of the layout tool that reads the power intent")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    passed = failed = 0
    for name, kind in views(args):
        path = os.path.join(args.folder, name)
        log = os.path.join(args.out, f"{name}.{kind}.log")
        if not os.path.isfile(path):
            ok, detail = False, "missing"
        else:
            run, environment = command(args, os.path.abspath(path), kind)
            with open(log, "w") as out:
                result = subprocess.run(run, env=environment, stdout=out, stderr=subprocess.STDOUT,
                                        stdin=subprocess.DEVNULL)
            with open(log) as out:
                lines = out.read().splitlines()
            ok, detail = judge(kind, os.path.abspath(path), result.returncode, lines)
        print(f"{'PASS' if ok else 'FAIL'}  {name:<26} {kind:<9} {detail}", flush=True)
        passed += ok
        failed += not ok
    print(f"{args.design}: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
