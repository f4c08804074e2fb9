#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys


def read_result(path):
    if not os.path.isfile(path):
        return None, f"{path} is missing"
    words = open(path).read().split()
    fields = dict(zip(words[0::2], words[1::2]))
    try:
        return {
            "mode": fields["mode"],
            "corner": fields["corner"],
            "check": fields["check"],
            "slack": float(fields["worst_slack"]),
            "tns": float(fields["tns"]),
            "reg_slack": float(fields["reg_slack"]),
            "cells": int(fields["cells"]),
            "unannotated": int(fields["unannotated"]),
        }, None
    except (KeyError, ValueError):
        return None, f"{path} cannot be parsed"


# TOP'S OWN FIGURES
# A sign-off report gives a slack per mode and corner in ns. A layout stage report gives the flow's
# own setup slack in ps, at the slow corner. Its hold figure is left out, because a stage before the
# clock tree times hold at the slow corner only.
def own_figures(path):
    figures = {}
    if not path or not os.path.isfile(path):
        return figures
    data = json.load(open(path))
    if "figures" in data:
        for key, value in data["figures"].items():
            match = re.match(r"^(setup|hold)_slack_(.+)_(ss|ff|tt)_ns$", key, re.I)
            if match and isinstance(value, (int, float)):
                check, mode, corner = match.group(1), match.group(2), match.group(3).lower()
                figures[(mode, corner, check)] = 1000.0 * value
    else:
        if "worst_setup_slack_ps" in data:
            figures[("func", "ss", "setup")] = data["worst_setup_slack_ps"]
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--own", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("results", nargs="+")
    args = parser.parse_args()

    problems = []
    rows = []
    for path in args.results:
        result, problem = read_result(path)
        if problem:
            problems.append(problem)
        else:
            rows.append(result)
    own = own_figures(args.own)

    lines = [f"{'mode':<10} {'corner':<6} {'check':<6} {'flat ps':>9} {'tns ps':>9} {'reg ps':>9} {'own ps':>9} "
             f"{'cells':>7} {'unannotated':>11}"]
    for row in rows:
        key = (row["mode"], row["corner"], row["check"])
        own_text = f"{own[key]:9.1f}" if key in own else f"{'-':>9}"
        lines.append(f"{row['mode']:<10} {row['corner']:<6} {row['check']:<6} {row['slack']:9.1f} "
                     f"{row['tns']:9.1f} {row['reg_slack']:9.1f} {own_text} {row['cells']:7d} {row['unannotated']:11d}")
        if row["slack"] < 0:
            problems.append(f"{row['mode']} {row['corner']} {row['check']} slack {row['slack']:.1f} ps")
    lines.append(f"own figures: {args.own if own else 'none found'}")
    text = "\n".join(lines)
    open(args.out, "w").write(text + "\n")
    print(text)

    if problems:
        for problem in problems:
            print(f"flat timing: {problem}", file=sys.stderr)
        print("flat timing: FAIL", file=sys.stderr)
        sys.exit(1)
    print("flat timing: PASS")


if __name__ == "__main__":
    main()
