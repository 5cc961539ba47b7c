#!/usr/bin/env python3
"""Every cell of a GDS is defined exactly once: one structure of each name, no renamed copy, no cell in which
every shape stands twice or more, as it does when a second copy of its layout was read into it, and no cell
placed without a structure unless it is listed as having no layout."""
import argparse
import collections
import re
import struct
import sys

import klayout.db as db

ENDLIB = 0x04
STRNAME = 0x06
SHOWN = 5


def structure_names(path):
    names = []
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack(">HB", data[position:position + 3])
        if length < 4:
            raise SystemExit(f"{path}: broken record at byte {position}")
        if record == ENDLIB:
            break
        if record == STRNAME:
            names.append(data[position + 4:position + length].rstrip(b"\0").decode())
        position += length
    return names


def copies(layout, cell):
    """The fewest times that any one shape of a cell stands in it; 0 for a cell without shapes."""
    counts = collections.Counter()
    for index in layout.layer_indexes():
        for shape in cell.shapes(index).each():
            counts[(index, str(shape.polygon or shape.text))] += 1
    return min(counts.values(), default=0)


def judge(path, no_layout):
    faults = []
    names = structure_names(path)
    for name, count in collections.Counter(names).items():
        if count > 1:
            faults.append(f"{name} defined {count} times")

    layout = db.Layout()
    layout.read(path)
    cells = {cell.name for cell in layout.each_cell()}
    absent = sorted(cells - set(names))
    for name in absent:
        if not (no_layout and re.fullmatch(no_layout, name)):
            faults.append(f"{name} placed but not defined")
    for cell in layout.each_cell():
        copy = re.fullmatch(r"(.+)\$\d+", cell.name)
        if copy and copy.group(1) in cells:
            faults.append(f"{cell.name} is a second copy of {copy.group(1)}")
        count = copies(layout, cell)
        if count > 1:
            faults.append(f"{cell.name} holds every shape {count} times or more")

    text = f"{len(names)} cells"
    if absent:
        text += f", {len(absent)} placed without a layout ({' '.join(absent)})"
    if faults:
        text += f", {len(faults)} faults: " + ", ".join(faults[:SHOWN])
    print(f"{path} cells defined once: {text} {'FAIL' if faults else 'PASS'}")
    return not faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--no-layout", default="", help="regular expression of cells that ship no layout")
    parser.add_argument("gds", nargs="+")
    arguments = parser.parse_args()
    passed = [judge(path, arguments.no_layout) for path in arguments.gds]
    sys.exit(0 if all(passed) else 1)


if __name__ == "__main__":
    main()
