#!/usr/bin/env python3
import re
import sys


def strip_groups(text, name):
    out = []
    pos = 0
    pattern = re.compile(r"\b" + name + r"\s*\([^)]*\)\s*\{")
    while True:
        found = pattern.search(text, pos)
        if not found:
            out.append(text[pos:])
            return "".join(out), len(out) - 1
        out.append(text[pos:found.start()])
        depth = 1
        index = found.end()
        while depth:
            if index >= len(text):
                raise SystemExit(f"unbalanced braces after {name} at offset {found.start()}")
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        pos = index


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: macro_view.py KIT.lib OUT.lib")
    with open(sys.argv[1]) as source:
        text = source.read()
    # The view states about 1.35 pJ an edge on each clock pin. The specification counts each macro at a fixed
    # 1.5 mW, which sign-off adds on top, so the copy drops the energy tables and keeps timing unchanged.
    text, removed = strip_groups(text, "internal_power")
    if removed == 0:
        raise SystemExit(f"{sys.argv[1]}: no internal_power group found")
    with open(sys.argv[2], "w") as target:
        target.write(text)
    print(f"{sys.argv[2]}: {removed} internal_power groups removed")


if __name__ == "__main__":
    main()
