#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: strip_ports.py NETLIST.v OUT.v [PORT ...]")
    source, target, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    text = open(source).read()

    # The first module header is the top of a flat netlist.
    header = re.search(r"\bmodule\s+(\S+)\s*\(([^;]*)\)\s*;", text)
    if not header:
        raise SystemExit(f"{source}: no module header")
    names = [name.strip() for name in header.group(2).split(",") if name.strip()]
    missing = ports - set(names)
    if missing:
        raise SystemExit(f"{source}: no port {' '.join(sorted(missing))}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(2)] + kept + text[header.end(2):]

    # A removed output keeps its net, now as a wire, so the cells that drive it stay connected.
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda found: f"{found.group(1)}wire{found.group(2)}{port};", text)
        if count != 1:
            raise SystemExit(f"{source}: output {port} declared {count} times")

    with open(target, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
