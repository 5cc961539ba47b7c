#!/usr/bin/env python3
"""Every marker of one deck rule at the top must lie on a supply pin bar of a memory inside a partition."""
import argparse
import re
import sys

EPSILON = 0.002


def def_components(path):
    """Units and {instance: (master, x, y, orientation)} of a DEF's placed components."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    components = {}
    for statement in section.split(";"):
        match = pattern.search(" ".join(statement.split()))
        if match:
            name, master, x, y, orientation = match.groups()
            components[name] = (master, int(x) / units, int(y) / units, orientation)
    return components


def lef_macros(paths):
    """{macro: (width, height, [supply rectangles])} from LEF files."""
    macros = {}
    for path in paths:
        macro = pin = layer = None
        supply = False
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
                macros[macro] = [0.0, 0.0, []]
            elif words[0] == "SIZE" and macro:
                macros[macro][0], macros[macro][1] = float(words[1]), float(words[3])
            elif words[0] == "PIN" and macro:
                pin, supply, layer = words[1], False, None
            elif words[0] == "USE" and pin:
                supply = words[1] in ("POWER", "GROUND")
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "RECT" and pin and supply:
                macros[macro][2].append((layer, *map(float, words[1:5])))
    return macros


def place(box, x, y, orientation, width, height):
    """A rectangle of a cell placed at (x, y) with a DEF orientation."""
    x1, y1, x2, y2 = box
    if orientation == "N":
        corners = [(x1, y1), (x2, y2)]
    elif orientation == "FN":
        corners = [(width - x1, y1), (width - x2, y2)]
    elif orientation == "FS":
        corners = [(x1, height - y1), (x2, height - y2)]
    elif orientation == "S":
        corners = [(width - x1, height - y1), (width - x2, height - y2)]
    else:
        raise SystemExit(f"orientation {orientation} is not handled")
    (ax, ay), (bx, by) = corners
    return (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--markers", required=True)
    parser.add_argument("--rule", required=True)
    parser.add_argument("--layer", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition", action="append", default=[], help="CELL:DEF")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()
    for path in [args.markers, args.top_def, *args.lef, *(entry.split(":", 1)[1] for entry in args.partition)]:
        try:
            open(path).close()
        except OSError as error:
            print(f"{args.rule} at the top: cannot read {path} ({error.strerror}) FAIL")
            sys.exit(1)

    macros = lef_macros(args.lef)
    partitions = dict(entry.split(":", 1) for entry in args.partition)
    partition_sizes = {}
    bars = []
    top = def_components(args.top_def)
    for cell, path in partitions.items():
        text = open(path).read()
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(value) / units for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)",
                                                          text).groups()]
        partition_sizes[cell] = (die[2] - die[0], die[3] - die[1], def_components(path))
    for instance, (master, x, y, orientation) in top.items():
        if master not in partition_sizes:
            continue
        width, height, inner = partition_sizes[master]
        for memory, (memory_master, mx, my, memory_orientation) in inner.items():
            if memory_master not in macros:
                continue
            memory_width, memory_height, rectangles = macros[memory_master]
            for layer, *box in rectangles:
                if layer != args.layer:
                    continue
                local = place(box, mx, my, memory_orientation, memory_width, memory_height)
                bars.append(place(local, x, y, orientation, width, height))
    if not bars:
        print(f"{args.rule}: no {args.layer} supply bar of a memory inside a partition was found FAIL")
        sys.exit(1)

    markers = []
    for line in open(args.markers):
        words = line.split()
        if words and words[0] == args.rule:
            if len(words) != 5:
                print(f"{args.rule}: unparsed marker line '{line.strip()}' FAIL")
                sys.exit(1)
            markers.append(tuple(map(float, words[1:5])))

    outside = []
    for marker in markers:
        x1, y1, x2, y2 = marker
        if not any(b[0] - EPSILON <= min(x1, x2) and max(x1, x2) <= b[2] + EPSILON and
                   b[1] - EPSILON <= min(y1, y2) and max(y1, y2) <= b[3] + EPSILON for b in bars):
            outside.append(marker)
    text = (f"{len(markers)} markers of {args.rule}, {len(markers) - len(outside)} on the {len(bars)} {args.layer} "
            f"supply bars of memories inside partitions, {len(outside)} elsewhere")
    if outside:
        text += ": " + ", ".join(f"({m[0]:.3f}, {m[1]:.3f})" for m in outside[:5])
    print(f"{args.rule} at the top: {text} {'FAIL' if outside else 'PASS'}")
    sys.exit(1 if outside else 0)


if __name__ == "__main__":
    main()
