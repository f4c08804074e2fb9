#!/usr/bin/env python3

import argparse
import json
import os
import shutil
import subprocess
import sys


def fail(message):
    print(f"eco_copy: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Copies the RTL and bench, applies an ECO's patches and "
                                     "writes a design.json that names the copy.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--patch", action="append", required=True)
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()

    if os.path.exists(args.out):
        fail(f"{args.out} exists; it is made afresh")
    os.makedirs(args.out)
    for folder in args.folders:
        if not os.path.isdir(folder):
            fail(f"no folder {folder}")
        shutil.copytree(folder, os.path.join(args.out, folder))

    # A hunk that does not apply exactly stops the copy: no fuzz, no offset guessing past what patch reports.
    for patch in args.patch:
        if not os.path.isfile(patch) or os.path.getsize(patch) == 0:
            fail(f"patch {patch} is missing or empty")
        result = subprocess.run(["patch", "-p1", "--fuzz=0", "--batch", "--no-backup-if-mismatch", "-d", args.out,
                                 "-i", os.path.abspath(patch)], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="", file=sys.stderr)
            fail(f"{patch} does not apply")

    design = json.load(open(args.design))
    moved = lambda names: [os.path.join(args.out, name) if name.split("/")[0] in args.folders else name
                           for name in names]
    design["files"] = moved(design["files"])
    design["bench"]["files"] = moved(design["bench"]["files"])
    with open(os.path.join(args.out, "design.json"), "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print(f"eco_copy: {len(args.patch)} patches applied in {args.out}")


if __name__ == "__main__":
    main()
