#!/usr/bin/env python3
"""Obstructions of the top's LEF abstract cut to the L outline, with the notch pins' layers open along the notch."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_places import wide_spacing  # noqa: E402
from settings import read_settings  # noqa: E402

# pins this close to a notch edge are notch pins
NOTCH_PIN_REACH = 1.0


def rectangle_text(box):
    return "RECT  " + " ".join(f"{value:g}" for value in box) + " ;"


def main():
    source, outline, output = sys.argv[1:4]
    settings = read_settings(os.environ["SETTINGS"])
    settings.eval(f"source {{{outline}}}")
    width, height, notch_x, notch_y = (float(settings.getvar(name))
                                       for name in ("die_width", "die_height", "notch_x", "notch_y"))
    lines = open(source).read().splitlines()

    # layers of the signal pins on the notch edges
    pin_layers = set()
    pin = layer = None
    for line in lines:
        words = line.replace(";", " ").split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["OBS"] or words[:2] in (["USE", "POWER"], ["USE", "GROUND"]):
            pin = None
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and pin:
            x0, y0, x1, y1 = map(float, words[1:5])
            west_side = notch_x - NOTCH_PIN_REACH <= x1 <= notch_x and y0 >= notch_y
            south_side = notch_y - NOTCH_PIN_REACH <= y1 <= notch_y and x0 >= notch_x
            if west_side or south_side:
                pin_layers.add(layer)

    # The router keeps every wire the wide-metal spacing off the notch, so on the pin layers that strip is
    # left open for the wires that reach the pins from the notch.
    full = (0.0, 0.0, width, height)
    result = []
    inside = False
    layer = None
    for line in lines:
        words = line.replace(";", " ").split()
        if words[:1] == ["OBS"]:
            inside = True
        elif inside and words[:1] == ["END"]:
            inside = False
        elif inside and words[:1] == ["LAYER"]:
            layer = words[1]
        elif inside and words[:1] == ["RECT"]:
            if tuple(map(float, words[1:5])) != full:
                raise SystemExit(f"{source}: an obstruction on {layer} that is not the whole die: {line.strip()}")
            gap = wide_spacing(os.environ["TECH_LEF"], layer) if layer in pin_layers else 0.0
            indent = line[:len(line) - len(line.lstrip())]
            result.append(indent + rectangle_text((0.0, 0.0, width, notch_y - gap)))
            result.append(indent + rectangle_text((0.0, notch_y - gap, notch_x - gap, height)))
            continue
        result.append(line)
    if not pin_layers:
        raise SystemExit(f"{source} has no pin on the notch edges")

    with open(output, "w") as lef:
        lef.write("\n".join(result) + "\n")
    print(f"obstructions cut to the L, pin layers {' '.join(sorted(pin_layers))} open along the notch")


if __name__ == "__main__":
    main()
