#!/usr/bin/env python3
import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import blocks_of, core_box, placed_utilisation, read_def, read_lefs, row_pitch  # noqa: E402


def utilisation(args, macros):
    # A level without blocks is measured on its core, one with blocks on the rows left between them.
    print("level  layout                                    cell area um2  free area um2  utilisation")
    for item in args.def_file:
        level, path = item.split("=", 1)
        design = read_def(path, wiring=False)
        units = design["units"]
        basis = "rows" if blocks_of(design, macros, units) else "core"
        share = placed_utilisation(design, macros, units, basis)
        if basis == "rows":
            free = sum(row[2] for row in design["rows"]) * row_pitch(design) / units ** 2
        else:
            core = core_box(design)
            free = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
        print(f"{level:<6} {path:<40} {share * free:13.1f}  {free:13.1f}  {share:10.1%}  ({basis})")
    return 0


def channels(args, macros):
    failed = False
    for item in args.def_file:
        level, path = item.split("=", 1)
        design = read_def(path, wiring=False)
        units = design["units"]
        tiles = [(name, box) for name, master, box in blocks_of(design, macros, units) if master == args.master]
        if not tiles:
            print(f"{level}: no {args.master} in {path}")
            return 1
        print(f"{level} ({path}): channels between tiles, limit {args.limit} um")
        print("between               side   width um")
        widths = []
        for name, box in sorted(tiles):
            for side, gaps in (
                    ("east", [(other[0] - box[2], other_name) for other_name, other in tiles if other_name != name
                              and other[1] < box[3] and other[3] > box[1] and other[0] >= box[2] - 1]),
                    ("north", [(other[1] - box[3], other_name) for other_name, other in tiles if other_name != name
                               and other[0] < box[2] and other[2] > box[0] and other[1] >= box[3] - 1])):
                if not gaps:
                    continue
                gap, other = min(gaps)
                widths.append(gap / units)
                failed |= gap / units > args.limit
                print(f"{name:<8} {other:<12} {side:<6} {gap / units:8.3f}")
        print(f"{len(widths)} channels, {min(widths):.3f} to {max(widths):.3f} um: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Utilisation and tile channels of the latest layouts.")
    parser.add_argument("figure", choices=("utilisation", "channels"))
    parser.add_argument("--def", dest="def_file", action="append", required=True, help="LEVEL=PATH")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--rules", help="floorplan rules that give the tile master and the channel limit")
    args = parser.parse_args()
    if args.figure == "channels":
        if not args.rules:
            parser.error("channels needs --rules")
        rule = json.load(open(args.rules))["tiles"]
        args.master, args.limit = rule["master"], rule["channel_max_um"]
    _, macros = read_lefs(args.lef)
    return utilisation(args, macros) if args.figure == "utilisation" else channels(args, macros)


if __name__ == "__main__":
    sys.exit(main())
