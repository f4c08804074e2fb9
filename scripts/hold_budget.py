#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Judges the hold-buffer count of a hold-buffers report.")
    parser.add_argument("--report", required=True)
    parser.add_argument("--max", type=int, required=True)
    parser.add_argument("--expect-failure", action="store_true",
                        help="pass only if the count is over the budget")
    args = parser.parse_args()

    totals = []
    with open(args.report) as report:
        for line in report:
            match = re.fullmatch(r"total\s+(\d+)\s*", line)
            if match:
                totals.append(int(match.group(1)))
    if len(totals) != 1:
        print(f"ERROR hold-buffer budget: {len(totals)} total lines in {args.report}, one expected")
        sys.exit(2)

    over = totals[0] > args.max
    verdict = "FAIL" if over else "PASS"
    print(f"{verdict}  hold buffers: {totals[0]} in {args.report}, at most {args.max}")
    if args.expect_failure:
        print("PASS  the bad input fails, as required" if over else "FAIL  the bad input passes")
        sys.exit(0 if over else 1)
    sys.exit(1 if over else 0)


if __name__ == "__main__":
    main()
