#!/usr/bin/env python3
"""L-shaped outline of the top and the places of its partitions, from the partitions' LEF views."""

import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from settings import lef_sizes, read_settings  # noqa: E402

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
LARGEST_CHANNEL = 12.0


def snap(value, step, rounding=round):
    return rounding(value / step + 1e-9) * step


def standard_cell_area(report):
    row = re.compile(r"^\s*(\d+)\s+([0-9.]+)\s+(\S+_ASAP7_\S+)\s*$")
    return sum(float(m.group(2)) for m in map(row.match, open(report)) if m)


def main():
    cells_report, output, summary = sys.argv[1:4]
    settings = read_settings(os.environ["SETTINGS"])

    def number(name):
        return float(settings.getvar(name))

    margin = number("core_margin")
    notch_width = number("notch_width")
    notch_height = number("notch_height")
    ingress = number("ingress_width")
    slice_channel = number("slice_channel")
    granule_channel = number("granule_channel")
    spine = number("spine_height")
    notch_clearance = number("notch_clearance")
    wall_clearance = number("notch_wall_clearance")
    step_x = number("partition_step_x")
    step_y = number("partition_step_y")
    halo = number("partition_halo")

    partitions = [settings.splitlist(p) for p in settings.splitlist(settings.getvar("partitions"))]
    cells = sorted({cell for _, cell, _ in partitions})
    sizes = lef_sizes(os.environ["PARTITION_LEFS"].split())
    slice_width, slice_height = sizes["context_slice"]
    granule_width, granule_height = sizes["granule_manager"]

    # The long arm holds the ingress column and two columns of slices, the short arm the granule manager,
    # and the bounding box stays at 2:1; each line gives the least height that one of these allows.
    # Each partition's origin is rounded up onto the track grid, which can cost a step per partition in a row.
    arm = 1.0 - notch_width
    south_row = margin + ingress + 2 * slice_width + slice_channel + granule_channel + granule_width + margin
    south_row += 3 * step_x
    north_row = margin + ingress + 2 * slice_width + slice_channel + wall_clearance + 2 * step_x
    needs = {
        "slice rows and spine": 2 * margin + 2 * slice_height + spine,
        "granule manager under the notch": (margin + granule_height + notch_clearance) / (1.0 - notch_height),
        "north row beside the notch": north_row / (2 * arm),
        "south row across the box": south_row / 2,
    }
    binding = max(needs, key=needs.get)

    # with the height on a 0.54 um step, the width and both sides of the notch fall on sites and rows
    height = snap(needs[binding], 2 * ROW_HEIGHT, math.ceil)

    # the outline is fixed at RTL freeze, and the partitions must still fit in it
    faults = []
    if settings.eval("info exists die_height") == "1":
        fixed = number("die_height")
        if needs[binding] > fixed + 1e-6:
            faults.append(f"the {binding} needs {needs[binding]:.3f} um, over the fixed height of {fixed:.3f} um")
        height = fixed
    width = 2 * height
    notch_x = arm * width
    notch_y = (1.0 - notch_height) * height

    # room left over in x goes first to the east of the slices, as far as the notch wall and the east edge
    # allow, and the rest to the ingress column
    shift = min(2 * height - south_row, notch_x - north_row)
    west_x = snap(margin + ingress + shift, step_x, math.ceil)
    east_x = snap(west_x + slice_width + slice_channel, step_x, math.ceil)
    granule_x = snap(east_x + slice_width + granule_channel, step_x, math.ceil)
    south_y = snap(margin, step_y, math.ceil)
    north_y = snap(height - margin - slice_height, step_y, math.floor)
    granule_y = snap(margin, step_y, math.ceil)
    # a settings file may raise the granule manager to the notch clearance, so that the upper slice lanes of its
    # west edge reach the spine without going down the channel
    if settings.eval("info exists granule_under_notch") == "1" and int(settings.getvar("granule_under_notch")):
        granule_y = snap(notch_y - notch_clearance - granule_height, step_y, math.floor)

    places = {
        "u_slice0": (west_x, north_y),
        "u_slice1": (east_x, north_y),
        "u_slice2": (west_x, south_y),
        "u_slice3": (east_x, south_y),
        "u_granule": (granule_x, granule_y),
    }
    boxes = {}
    for instance, cell, orientation in partitions:
        x, y = places[instance]
        w, h = sizes[cell]
        boxes[instance] = (x, y, x + w, y + h, orientation)

    # checks: inside the core, plain channels, clearance at the notch
    for instance, (x0, y0, x1, y1, _) in boxes.items():
        inside_x = x0 >= margin - 1e-6 and x1 <= width - margin + 1e-6
        inside_y = y0 >= margin - 1e-6 and y1 <= height - margin + 1e-6
        if not (inside_x and inside_y):
            faults.append(f"{instance} leaves the core")
        if y1 > notch_y - margin + 1e-6 and x1 > notch_x - margin + 1e-6:
            faults.append(f"{instance} reaches into the notch")
    channels = {
        "u_slice0 to u_slice1": boxes["u_slice1"][0] - boxes["u_slice0"][2],
        "u_slice2 to u_slice3": boxes["u_slice3"][0] - boxes["u_slice2"][2],
        "u_slice3 to u_granule": boxes["u_granule"][0] - boxes["u_slice3"][2],
    }
    for name, gap in channels.items():
        if not 0 < gap <= LARGEST_CHANNEL:
            faults.append(f"channel {name} is {gap:.3f} um")
    spine_low = boxes["u_slice2"][3]
    spine_high = boxes["u_slice0"][1]
    granule_room = notch_y - boxes["u_granule"][3]
    wall_room = notch_x - boxes["u_slice1"][2]

    # room for the top's own cells: rows of the L less the partitions and their halos, less the channels
    die_area = width * height - notch_width * width * notch_height * height
    core_area = (width - 2 * margin) * (height - 2 * margin) - (notch_width * width) * (notch_height * height)
    blocked = sum((x1 - x0 + 2 * halo) * (y1 - y0 + 2 * halo) for x0, y0, x1, y1, _ in boxes.values())
    blocked += sum(gap - 2 * halo for gap in channels.values()) * slice_height
    free = core_area - blocked
    top_cells = standard_cell_area(cells_report)

    with open(output, "w") as tcl:
        tcl.write(f"set die_width {width:.3f}\nset die_height {height:.3f}\n")
        tcl.write(f"set notch_x {notch_x:.3f}\nset notch_y {notch_y:.3f}\n")
        die = [0, 0, width, 0, width, notch_y, notch_x, notch_y, notch_x, height, 0, height]
        core = [margin, margin, width - margin, margin, width - margin, notch_y - margin,
                notch_x - margin, notch_y - margin, notch_x - margin, height - margin, margin, height - margin]
        tcl.write("set die_polygon {" + " ".join(f"{v:.3f}" for v in die) + "}\n")
        tcl.write("set core_polygon {" + " ".join(f"{v:.3f}" for v in core) + "}\n")
        tcl.write("set partition_places {\n")
        for instance, (x0, y0, _, _, orientation) in boxes.items():
            tcl.write(f"  {{{instance} {orientation} {x0:.3f} {y0:.3f}}}\n")
        tcl.write("}\n")
        tcl.write(f"set spine {{{spine_low:.3f} {spine_high:.3f}}}\n")

    lines = [
        f"height {height:.3f} um, set by the {binding} ({needs[binding]:.3f} um)",
        *(f"  {name}: {value:.3f} um" for name, value in needs.items()),
        f"width {width:.3f} um, width over height {width / height:.4f}",
        f"notch {width - notch_x:.3f} x {height - notch_y:.3f} um, "
        f"{(width - notch_x) / width:.4f} of the width and {(height - notch_y) / height:.4f} of the height",
        f"die {die_area:.1f} um2, core {core_area:.1f} um2",
        "partitions (instance, orientation, lower left, upper right):",
        *(f"  {i:<10} {b[4]:<3} {b[0]:8.3f} {b[1]:8.3f} {b[2]:8.3f} {b[3]:8.3f}" for i, b in boxes.items()),
        "channels:",
        *(f"  {name}: {gap:.3f} um" for name, gap in channels.items()),
        f"ingress column {boxes['u_slice0'][0] - margin:.3f} um wide",
        f"spine {spine_high - spine_low:.3f} um high, from {spine_low:.3f} to {spine_high:.3f}",
        f"room under the notch {granule_room:.3f} um, beside the notch wall {wall_room:.3f} um",
        f"top standard cells {top_cells:.1f} um2 in {free:.1f} um2 of free rows ({top_cells / free:.1%})",
    ]
    with open(summary, "w") as text:
        text.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        raise SystemExit("\n".join(faults))


if __name__ == "__main__":
    main()
