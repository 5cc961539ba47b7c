#!/usr/bin/env python3
"""Source lists of a design file from the build's own lists, so that sign-off reads what synthesis reads."""

import argparse
import json
import sys


def packages_first(files):
    return [f for f in files if f.endswith("_pkg.sv")] + [f for f in files if not f.endswith("_pkg.sv")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the design file to write or compare")
    parser.add_argument("--files", required=True, help="the level's sources, in the order synthesis reads them")
    parser.add_argument("--all", required=True, help="every source of the top, for the bench")
    parser.add_argument("--bench", required=True, help="the bench's own files")
    parser.add_argument("--check", action="store_true", help="compare instead of writing")
    args = parser.parse_args()

    level = packages_first(args.files.split())
    others = [f for f in args.all.split() if f not in level]
    design = json.load(open(args.design))
    design["files"] = level
    design["bench"]["files"] = packages_first(others) + args.bench.split()
    text = json.dumps(design, indent=2) + "\n"

    if args.check:
        if open(args.design).read() != text:
            print(f"{args.design}: its source lists differ from the build's; run make VARIANT=deep deep-designs")
            return 1
        print(f"{args.design}: source lists as the build's")
        return 0
    with open(args.design, "w") as output:
        output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
