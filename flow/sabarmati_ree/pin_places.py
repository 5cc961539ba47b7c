#!/usr/bin/env python3
"""Pin places of the top: west and south edges by group, and the notch in the buffer manager's order."""

import os
import sys

flow_dir = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
sys.path.insert(0, flow_dir)
from pins import EDGE_LAYERS, LEAST_TRACKS, expand, netlist_ports  # noqa: E402
from settings import lef_sizes, read_settings  # noqa: E402

# pin shapes on the notch, where the tools cannot push a pin to the edge themselves
NOTCH_PIN_LENGTH = 0.084
TRACKS = {"M4": (0.048, 0.012), "M5": (0.048, 0.012)}
WIDTHS = {"M4": 0.024, "M5": 0.024}


def on_track(value, layer):
    pitch, offset = TRACKS[layer]
    return offset + round((value - offset) / pitch) * pitch


def wide_spacing(path, layer):
    """Spacing to the widest metal in a layer's spacing table of the technology LEF."""
    inside = False
    table = False
    spacing = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if words[:2] == ["LAYER", layer]:
                inside = True
            elif inside and words[:2] == ["END", layer]:
                break
            elif inside and words[:1] == ["SPACINGTABLE"]:
                table = True
            elif inside and table and words[:1] == ["WIDTH"]:
                spacing = float(words[-1])
    if spacing is None:
        raise SystemExit(f"no spacing table for {layer} in {path}")
    return spacing


def lef_pin_x(path, names):
    """Centre x of each named pin in a block's LEF, in the block's own coordinates."""
    found = {}
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:1] == ["RECT"] and pin in names and pin not in found:
                found[pin] = (float(words[1]) + float(words[3])) / 2
    return found


def tcl_name(pin):
    return pin.replace("[", "\\[").replace("]", "\\]")


def main():
    netlist, outline, output = sys.argv[1:4]
    lefs = {os.path.basename(path)[:-4]: path for path in os.environ["PARTITION_LEFS"].split()}
    settings = read_settings(os.environ["SETTINGS"])
    settings.eval(f"source {{{outline}}}")

    def number(name):
        return float(settings.getvar(name))

    width = number("die_width")
    height = number("die_height")
    notch_x = number("notch_x")
    notch_y = number("notch_y")
    pitch = number("pin_pitch")
    places = {}
    for entry in settings.splitlist(settings.getvar("partition_places")):
        instance, _, x, y = settings.splitlist(entry)
        places[instance] = (float(x), float(y))
    partitions = {i: c for i, c, _ in map(settings.splitlist, settings.splitlist(settings.getvar("partitions")))}
    sizes = lef_sizes([lefs[c] for c in set(partitions.values())])

    ports = netlist_ports(netlist)
    placed = set()
    lines = []

    def place(pin, layer, x, y, force):
        if pin in placed:
            raise SystemExit(f"{pin} is placed twice")
        placed.add(pin)
        if force:
            lines.append(f"place_pin -pin_name {tcl_name(pin)} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                         "-force_to_die_boundary\n")
        else:
            size = (WIDTHS[layer], NOTCH_PIN_LENGTH) if layer == "M5" else (NOTCH_PIN_LENGTH, WIDTHS[layer])
            lines.append(f"place_pin -pin_name {tcl_name(pin)} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                         f"-pin_size {{{size[0]:.3f} {size[1]:.3f}}}\n")

    # west edge, in groups
    for group in settings.splitlist(settings.getvar("pin_groups")):
        edge, start, end, specs = settings.splitlist(group)
        pins = [pin for spec in settings.splitlist(specs) for pin in expand(spec, ports)]
        low, high = float(start) * height, float(end) * height
        step = (high - low) / len(pins)
        layers = EDGE_LAYERS[edge][:1] if step >= LEAST_TRACKS * EDGE_LAYERS[edge][0][1] else EDGE_LAYERS[edge][:2]
        for index, pin in enumerate(pins):
            layer, layer_pitch, offset = layers[index % len(layers)]
            along = low + (index + 0.5) * step
            along = offset + round((along - offset) / layer_pitch) * layer_pitch
            place(pin, layer, 0.0, along, True)

    # south edge, centred under the channel that the status wires come down
    left, right = settings.splitlist(settings.getvar("status_channel"))
    channel_low = places[left][0] + sizes[partitions[left]][0]
    channel_high = places[right][0]
    pins = [pin for spec in settings.splitlist(settings.getvar("status_pins")) for pin in expand(spec, ports)]
    centre = (channel_low + channel_high) / 2
    for index, pin in enumerate(pins):
        x = on_track(centre + (index - (len(pins) - 1) / 2) * pitch, "M5")
        if not channel_low < x < channel_high:
            raise SystemExit(f"{pin} falls outside the channel between {left} and {right}")
        place(pin, "M5", x, 0.0, True)

    # notch: grants on its south side straight above the granule manager's own pins, credit returns on its
    # west side from the inner corner upwards
    order = {"south": [], "west": []}
    for line in open(settings.getvar("notch_pin_order")):
        words = line.split()
        if words and not words[0].startswith("#"):
            side, spec = words
            order[side].extend(expand(spec, ports))
    # The router counts the notch as an obstruction on every layer, wider than any wire, so each notch pin
    # ends the wide-metal spacing short of the notch edge. A pin that reaches the edge is a short to it.
    notch_spacing = {layer: wide_spacing(os.environ["TECH_LEF"], layer) for layer in ("M4", "M5")}
    granule = [i for i, c in partitions.items() if c == "granule_manager"][0]
    granule_pins = lef_pin_x(lefs["granule_manager"], set(order["south"]))
    if len(granule_pins) == len(order["south"]):
        xs = sorted(places[granule][0] + x for x in granule_pins.values())
    else:
        xs = [notch_x + pitch * (index + 1) for index in range(len(order["south"]))]
    for pin, x in zip(order["south"], xs):
        x = on_track(x, "M5")
        if not notch_x < x < width:
            raise SystemExit(f"{pin} falls outside the south side of the notch")
        place(pin, "M5", x, notch_y - notch_spacing["M5"] - NOTCH_PIN_LENGTH / 2, False)
    corner_offset = number("notch_corner_offset")
    for index, pin in enumerate(order["west"]):
        y = on_track(notch_y + corner_offset + index * pitch, "M4")
        place(pin, "M4", notch_x - notch_spacing["M4"] - NOTCH_PIN_LENGTH / 2, y, False)

    missing = [pin for port in ports for pin in expand(port, ports) if pin not in placed]
    if missing:
        raise SystemExit(f"no group holds {' '.join(missing)}")
    with open(output, "w") as tcl:
        tcl.writelines(lines)
    print(f"{len(placed)} pins placed")


if __name__ == "__main__":
    main()
