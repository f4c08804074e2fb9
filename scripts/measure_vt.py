#!/usr/bin/env python3
import argparse
import re
import sys

# Instances in a netlist, components in a DEF.
NETLIST_CELL = re.compile(r"^\s*\\?([A-Za-z0-9_]+)_ASAP7_75t_(L|R|SL)\s+\S+\s*\(", flags=re.M)
DEF_CELL = re.compile(r"^\s*-\s+\S+\s+([A-Za-z0-9_]+)_ASAP7_75t_(L|R|SL)\s", flags=re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count(path):
    found = {"L": 0, "R": 0, "SL": 0}
    with open(path) as source:
        pattern = DEF_CELL if path.endswith(".def") else NETLIST_CELL
        for cell, threshold in pattern.findall(source.read()):
            if not PHYSICAL.match(cell):
                found[threshold] += 1
    return found


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in each level's netlist or DEF.")
    parser.add_argument("--netlist", action="append", required=True, help="LEVEL=PATH")
    parser.add_argument("--copies", action="append", default=[], help="LEVEL=N instances of the level in the block")
    parser.add_argument("--limit", type=float, required=True)
    args = parser.parse_args()

    copies = {level: int(n) for level, n in (item.split("=", 1) for item in args.copies)}
    failed = False
    block = {"L": 0, "R": 0, "SL": 0}
    print("level  layout or netlist                         cells    LVT    RVT   SLVT  SLVT share")
    for item in args.netlist:
        level, path = item.split("=", 1)
        if not path:
            print(f"{level}: no netlist")
            failed = True
            continue
        found = count(path)
        total = sum(found.values())
        if total == 0:
            print(f"{level}: no kit cells in {path}")
            failed = True
            continue
        share = found["SL"] / total
        failed |= share > args.limit
        print(f"{level:<6} {path:<40} {total:6d} {found['L']:6d} {found['R']:6d} {found['SL']:6d}  {share:6.1%}"
              f"{'  over the limit' if share > args.limit else ''}")
        for threshold in block:
            block[threshold] += found[threshold] * copies.get(level, 1)
    total = sum(block.values())
    if total:
        print(f"block  {'every copy counted':<40} {total:6d} {block['L']:6d} {block['R']:6d} {block['SL']:6d}  "
              f"{block['SL'] / total:6.1%}")
    print(f"SLVT limit {args.limit:.0%}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
