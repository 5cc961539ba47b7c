#!/usr/bin/env python3
import argparse
import re
import sys

ITEM = re.compile(r"^(\S+) ([a-z -]+): (.*) (PASS|FAIL)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--utilization", type=float, required=True, help="planned utilization in percent")
    parser.add_argument("--below", type=float, required=True, help="points under the plan still accepted")
    parser.add_argument("--freeze", action="append", default=[], metavar="LEVEL=PERCENT",
                        help="utilization at the floorplan of a level whose outline was fixed at RTL freeze")
    parser.add_argument("logs", nargs="+", metavar="LEVEL:ITEMS:LOG")
    args = parser.parse_args()
    freeze = {level: float(value) for level, value in (entry.split("=") for entry in args.freeze)}

    failures = 0

    def report(level, name, text, passed):
        nonlocal failures
        print(f"{level} {name}: {text} {'PASS' if passed else 'FAIL'}")
        failures += not passed

    for entry in args.logs:
        level, names, path = entry.split(":", 2)
        print(f"read {path}")
        items = {}
        with open(path) as log:
            for line in log:
                match = ITEM.match(line.rstrip("\n"))
                if match and match.group(1) == level:
                    items[match.group(2)] = (match.group(3), match.group(4) == "PASS")
        for name in names.split(","):
            if name not in items:
                report(level, name, f"no result in {path}", False)
                continue
            text, passed = items[name]
            report(level, name, text, passed)

            # the layout check holds the setting to the plan, and the figure it reports is judged here
            if name == "utilization":
                figure = re.search(r"([0-9.]+)% at the floorplan", text)
                if not figure:
                    report(level, "utilization at the floorplan", f"no figure in '{text}'", False)
                    continue
                value = float(figure.group(1))
                low = args.utilization - args.below
                if level not in freeze:
                    report(level, "utilization at the floorplan",
                           f"{value:.1f}% of the rows outside the macros and halos, planned {args.utilization:g}%, "
                           f"accepted from {low:g}% to {args.utilization:g}%", low <= value <= args.utilization)
                    continue

                # with the outline fixed at RTL freeze, the plan holds for the frozen netlist, and a later
                # netlist may only leave the rows emptier
                start = freeze[level]
                report(level, "utilization at the floorplan",
                       f"{start:.1f}% at RTL freeze, planned {args.utilization:g}%, accepted from {low:g}% to "
                       f"{args.utilization:g}%; {value:.1f}% now on the same outline, accepted up to "
                       f"{args.utilization:g}%", low <= start <= args.utilization and value <= args.utilization)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
