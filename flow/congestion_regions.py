#!/usr/bin/env python3
"""Global-route congestion of the top's spine and channels, from the viewer's table of gcells.

The table holds one row a gcell: its box and its routing congestion in percent (usage over capacity, the worse
of the two directions). Gcells over a partition are left out, since the top may route there on M7 alone.
Each region is given by the top's outline summary: the spine between the slice rows, the channel between
u_slice2 and u_slice3 that the status stream comes down, and the channel between u_slice3 and the granule
manager that the slice lanes take."""

import argparse
import csv
import re
import sys


def read_places(path):
    boxes = {}
    row = re.compile(r"^\s+(u_\w+)\s+\S+\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*$")
    for line in open(path):
        match = row.match(line)
        if match:
            boxes[match.group(1)] = tuple(float(v) for v in match.groups()[1:])
    needed = {"u_slice0", "u_slice1", "u_slice2", "u_slice3", "u_granule"}
    if not needed <= set(boxes):
        raise SystemExit(f"{path}: no place for {', '.join(sorted(needed - set(boxes)))}")
    return boxes


def regions(boxes):
    s0, s1, s2, s3, gm = (boxes[n] for n in ("u_slice0", "u_slice1", "u_slice2", "u_slice3", "u_granule"))
    return {
        "spine": (s2[0], s2[3], max(s1[2], s3[2]), s0[1]),
        "status channel": (s2[2], 0.0, s3[0], s2[3]),
        "granule channel": (s3[2], 0.0, gm[0], s3[3]),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="the viewer's congestion table (CSV)")
    parser.add_argument("--outline", required=True, help="the top's outline summary")
    parser.add_argument("--name", required=True, help="name of the layout in the output")
    args = parser.parse_args()

    boxes = read_places(args.outline)
    areas = regions(boxes)
    values = {name: [] for name in areas}
    rows = 0
    with open(args.table) as table:
        reader = csv.reader(table)
        header = next(reader, None)
        if not header or len(header) < 5 or not header[0].startswith("x0"):
            raise SystemExit(f"{args.table}: no header of gcell boxes")
        for fields in reader:
            if len(fields) != 5:
                raise SystemExit(f"{args.table}: unparsed line {fields}")
            x0, y0, x1, y1, value = (float(v) for v in fields)
            rows += 1
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            if any(b[0] <= cx <= b[2] and b[1] <= cy <= b[3] for b in boxes.values()):
                continue
            for name, (a, b, c, d) in areas.items():
                if a <= cx <= c and b <= cy <= d:
                    values[name].append(value)
    if not rows:
        raise SystemExit(f"{args.table}: no gcells")
    print(f"{args.name}: {rows} gcells read")
    for name, (a, b, c, d) in areas.items():
        found = sorted(values[name])
        if not found:
            raise SystemExit(f"{args.name}: no gcell in the {name}")
        mean = sum(found) / len(found)
        p95 = found[min(len(found) - 1, int(0.95 * len(found)))]
        over = sum(1 for v in found if v > 100.0)
        print(f"{args.name} {name} ({a:.1f} {b:.1f} {c:.1f} {d:.1f}): {len(found)} gcells, mean {mean:.1f}%, "
              f"95th percentile {p95:.1f}%, worst {found[-1]:.1f}%, over capacity {over}")


if __name__ == "__main__":
    sys.exit(main())
