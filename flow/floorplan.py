#!/usr/bin/env python3
import math
import os
import re
import sys

from settings import lef_sizes, match_instances, netlist_instances, read_settings

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
# least row beside a macro that gets taps, and the widest routing channel between two macros
MIN_ROW_WIDTH = 14.0
MAX_CHANNEL = 12.0


def snap(value, step):
    return math.ceil(value / step - 1e-9) * step


def cell_areas(report, memories):
    """Area of the standard cells in a table of count, area and cell."""
    row = re.compile(r"^\s*(\d+)\s+([0-9.]+)\s+(\S+)\s*$")
    standard = 0.0
    for line in open(report):
        match = row.match(line)
        if match and match.group(3) not in memories and match.group(3) != "cells":
            standard += float(match.group(2))
    return standard


def main():
    report, netlist, output = sys.argv[1:4]
    settings = read_settings(os.environ["SETTINGS"])
    utilization = float(settings.getvar("utilization"))
    aspect = float(settings.getvar("aspect_ratio"))
    margin = float(settings.getvar("core_margin"))
    halo = float(settings.getvar("macro_halo"))
    start = settings.getvar("macro_start")
    least_channel = float(settings.getvar("least_channel"))

    sizes = lef_sizes(os.environ["MEMORY_LEFS"].split())
    instances = netlist_instances(netlist, set(sizes))
    standard = cell_areas(report, set(sizes))

    macros = sum(w * h for w, h in (sizes[m] for m in instances.values()))
    footprint = sum((w + 2 * halo) * (h + 2 * halo) for w, h in (sizes[m] for m in instances.values()))
    core = standard / utilization + footprint

    # width of the macro row along its edge
    columns = [settings.splitlist(column) for column in settings.splitlist(settings.getvar("macro_columns"))]
    row = 0.0
    channels = 0
    for orientation, gap, patterns in columns:
        names = [n for p in settings.splitlist(patterns) for n in match_instances(p, instances)]
        row += max(sizes[instances[n]][0] for n in names)
        if gap == "channel":
            channels += 1
        else:
            row += float(gap)

    width = math.sqrt(core / aspect)
    if start == "fill":
        width = min(max(width, row + channels * least_channel), row + channels * MAX_CHANNEL)
    elif start in ("west", "east"):
        width = max(width, row + channels * least_channel + MIN_ROW_WIDTH + 2 * halo)
    width = snap(width, SITE_WIDTH)
    height = snap(core / width, ROW_HEIGHT)

    # the outline is fixed at RTL freeze, so that a later netlist can move neither the outline nor a pin
    fixed = settings.getvar("core_size") if settings.eval("info exists core_size") == "1" else ""
    if fixed:
        print(f"core from this netlist would be {width:.3f} x {height:.3f} um")
        width, height = (float(v) for v in settings.splitlist(fixed))

    print(f"standard cells {standard:.1f} um2 at {utilization:.0%} need {standard / utilization:.1f} um2")
    print(f"{len(instances)} macros {macros:.1f} um2, {footprint:.1f} um2 with {halo} um halos")
    print(f"core {width:.3f} x {height:.3f} um = {width * height:.1f} um2, macro row {row:.2f} um and {channels} channels")
    print(f"utilization of the rows outside the macros {standard / (width * height - footprint):.1%}")

    with open(output, "w") as tcl:
        tcl.write(f"set core_width {width:.3f}\n")
        tcl.write(f"set core_height {height:.3f}\n")
        tcl.write(f"set die_area {{0 0 {width + 2 * margin:.3f} {height + 2 * margin:.3f}}}\n")
        tcl.write(f"set core_area {{{margin:.3f} {margin:.3f} {width + margin:.3f} {height + margin:.3f}}}\n")
        tcl.write(f"set standard_cell_area {standard:.1f}\n")


if __name__ == "__main__":
    main()
