#!/usr/bin/env python3
import argparse
import os
import re
import statistics
import sys


def read_arrivals(path):
    # Lines of "arrival port register" or "arrival pin", after a header line.
    rows = []
    with open(path) as source:
        header = source.readline().split()
        if not header or header[0] != "arrival":
            raise SystemExit(f"measure: {path} has no arrival header")
        for number, line in enumerate(source, start=2):
            words = line.split()
            if not words:
                continue
            try:
                arrival = float(words[0])
            except ValueError:
                raise SystemExit(f"measure: {path}:{number} cannot be read: {line.strip()}")
            rows.append((arrival, words[1:]))
    if not rows:
        raise SystemExit(f"measure: {path} lists no arrival")
    return rows


def spread(values):
    return min(values), max(values), statistics.mean(values)


def main():
    parser = argparse.ArgumentParser(description="Clock latency and skew at the tile boundary.")
    parser.add_argument("--tile-arrivals", required=True, help="the tile flow's register arrival report")
    parser.add_argument("--top", required=True, help="folder with the top's registers.txt and blocks.txt")
    parser.add_argument("--stage", required=True)
    args = parser.parse_args()

    # TILE
    tile = read_arrivals(args.tile_arrivals)
    ports = [arrival for arrival, words in tile if words[0] == "yes"]
    if not ports:
        raise SystemExit("measure: no port register in the tile report")
    low, high, mean = spread(ports)
    every = spread([arrival for arrival, _ in tile])
    print(f"tile ({os.path.basename(args.tile_arrivals)}): {len(ports)} port registers, latency from the clock pin "
          f"{low:.1f} to {high:.1f} ps, mean {mean:.1f}, skew {high - low:.1f} ps; all {len(tile)} registers "
          f"{every[0]:.1f} to {every[1]:.1f} ps")

    # TOP
    blocks = {words[0]: arrival for arrival, words in read_arrivals(os.path.join(args.top, "blocks.txt"))}
    registers = read_arrivals(os.path.join(args.top, "registers.txt"))
    print(f"top ({args.stage}): arrival at each tile clock pin and at the slice registers beside it, late, SS")
    print("tile      clock pin  tile port registers  slice registers      slice - tile   worst pair")
    worst = 0.0
    for pin, arrival in sorted(blocks.items()):
        found = re.match(r"^u_tile(\d+)/clk$", pin)
        if not found:
            continue
        slice_arrivals = [a for a, words in registers
                          if words[1].startswith(f"u_slice{found.group(1)}.") and not words[1].endswith("u_macro")]
        if not slice_arrivals:
            raise SystemExit(f"measure: no register of u_slice{found.group(1)}")
        slice_low, slice_high, slice_mean = spread(slice_arrivals)
        tile_low, tile_high, tile_mean = arrival + low, arrival + high, arrival + mean
        pair = max(tile_high - slice_low, slice_high - tile_low)
        worst = max(worst, pair)
        print(f"u_tile{found.group(1)}  {arrival:9.1f}  {tile_low:7.1f} to {tile_high:7.1f}   "
              f"{slice_low:7.1f} to {slice_high:7.1f}   {slice_mean - tile_mean:+8.1f}   {pair:8.1f}")
    tile_pins = [arrival for pin, arrival in blocks.items() if pin.endswith("/clk") and pin.startswith("u_tile")]
    if len(tile_pins) != 8:
        raise SystemExit(f"measure: {len(tile_pins)} tile clock pins, expected 8")
    print(f"tile clock pins {min(tile_pins):.1f} to {max(tile_pins):.1f} ps (spread {max(tile_pins) - min(tile_pins):.1f}); "
          f"worst arrival difference between a tile port register and a slice register {worst:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
