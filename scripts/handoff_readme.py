#!/usr/bin/env python3
import argparse
import datetime
import os
import re
import subprocess
import sys


def conditions(path):
    text = open(path).read(4000) if os.path.isfile(path) else ""
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", text)
    if not voltage or not temperature:
        return ""
    return f", {float(voltage.group(1)):g} V, {float(temperature.group(1)):g} C"


def content(folder, name, design, modes, merged):
    kinds = {
        f"{design}.gds": "Layout with the kit's cells" + "".join(f" and {block}'s layout" for block in merged)
        + " merged in",
        f"{design}.lef": "Abstract: outline, pins and obstructions",
        f"{design}.v": "Gate netlist without taps and fill",
        f"{design}_physical.v": "Gate netlist with taps, fill and supply pins",
        f"{design}.spef": "Parasitics of the final routing",
        f"{design}.upf": "Power intent",
    }
    for corner in ("ss", "tt", "ff"):
        path = os.path.join(folder, f"{design}_{corner}.lib")
        kinds[f"{design}_{corner}.lib"] = f"Timing model at {corner.upper()}{conditions(path)}"
    for mode in modes:
        kinds[f"{design}_{mode}.sdc"] = f"Constraints of the {mode} mode"
    return kinds.get(name, "")


# Notes for integration, by view.
OUTLINE = ("The outline is the L, given as boxes on layer OVERLAP at the end of the obstructions. The kit's "
           "technology LEF has that layer commented out, so a reader must add it (in OpenROAD, "
           "``odb::dbTechLayer_create $tech OVERLAP OVERLAP`` ahead of ``read_lef``). A reader without it drops "
           "the outline with a warning and keeps every obstruction.")
SLOTS = ("Obstructions cover the two arms and nothing of the notch. Each signal pin has a slot out to its edge, "
         "as wide as the pin and the layer's wide-metal spacing on both sides, and the wires of other nets that "
         "reach into a slot stay in the abstract as drawn. Pins on the notch's edges stand 0.1 um inside them.")
BLOCKED = ("The abstract blocks every layer in use over the whole block, pins included, and every pin touches "
           "the bus edge.")
BLACK_BOX = "{name} ships no layout: the GDS references it by name and holds no cell for it."
SPEF = ("The kit's extraction rules hold one RC corner, so the one SPEF serves the three timing corners. Its "
        "supply nets are left out.")
SDC = ("Each mode's constraints are written out resolved: the port budgets name the reference register of "
       "this layout, and nothing is sourced. The modes are those of sign-off.")
UPF = ("OpenROAD's ``read_upf`` implements only part of IEEE 1801. It stops at this file's first line, and it "
       "has no supply ports, nets or states, no ``-include_scope`` and no isolation supplies. Read the file with a "
       "tool that implements them, as the layout flow did at every stage.")


def worst_slack(path):
    if not os.path.isfile(path):
        return None
    values = [float(v) for v in re.findall(r"^\s*(-?[\d.]+)\s+slack", open(path).read(), flags=re.M)]
    return min(values) if values else None


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True).stdout.rstrip("\n")


def table(rows):
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--role", required=True, help="what the level is, as a phrase")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--source", action="append", default=[], help="FILE=what it was made from")
    parser.add_argument("--reports", required=True, help="folder of the timing models' own reports")
    parser.add_argument("--estimate", action="store_true", help="timing rests on a typical-only macro model")
    parser.add_argument("--outline", action="store_true", help="the abstract is an L with slots at its pins")
    parser.add_argument("--black-box", action="append", default=[])
    parser.add_argument("--merged", action="append", default=[], help="block whose own GDS is merged in")
    args = parser.parse_args()

    design = args.design
    sources = dict(item.split("=", 1) for item in args.source)
    commit = git("log", "-1", "--format=%h (%s)")
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line]
    now = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")

    title = f"{design} hand-off views"
    lines = [title, "=" * len(title), ""]
    lines += [f"These are the views of {design}, {args.role}, taken from its final layout. They were made by "
              f"``make handoff`` on {now} at commit {commit}."]
    if changed:
        lines += [f"The working tree differed from that commit in {', '.join(changed)}."]
    lines += ["", "Files", "-----", ""]
    rows = [("File", "Content", "Made from", "Source written")]
    for name in sorted(os.listdir(args.folder)):
        if name == "README.rst":
            continue
        source = sources.get(name, "")
        path = source.split(" ")[0]
        written = ""
        if path and os.path.exists(path):
            stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
            written = stamp.strftime("%Y-%m-%d %H:%M")
        rows.append((f"``{name}``", content(args.folder, name, design, args.modes, args.merged), source, written))
    lines += table(rows)

    lines += ["", "Timing", "------", ""]
    lines += ["Worst slack in ps of the session that wrote each timing model, in the func mode with the "
              "extracted final routing:", ""]
    rows = [("Corner", "Setup", "Hold")]
    for corner in ("ss", "tt", "ff"):
        setup = worst_slack(os.path.join(args.reports, f"{design}_{corner}.setup.rpt"))
        hold = worst_slack(os.path.join(args.reports, f"{design}_{corner}.hold.rpt"))
        mark = " (estimate)" if args.estimate else ""
        rows.append((corner.upper(), "n/a" if setup is None else f"{setup:.1f}{mark}",
                     "n/a" if hold is None else f"{hold:.1f}{mark}"))
    lines += table(rows)
    if args.estimate:
        lines += ["", "Every figure here and every arc of the timing models that passes a band memory is an "
                  "estimate: the memory has a typical view only, which the constraints derate by 10% at every "
                  "corner."]

    notes = [OUTLINE, SLOTS] if args.outline else [BLOCKED]
    notes += [BLACK_BOX.format(name=name) for name in args.black_box]
    notes += [SPEF, SDC, UPF]
    lines += ["", "Notes", "-----", ""]
    for note in notes:
        lines += [f"* {note}"]

    with open(os.path.join(args.folder, "README.rst"), "w") as readme:
        readme.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
