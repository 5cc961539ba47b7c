#!/usr/bin/env python3
"""GDS abstracts of the memories, holding the supply pin shapes of their LEF on the metal layers."""
import sys

import klayout.db as db

# drawing layers of the platform's GDS
LAYERS = {f"M{level}": (10 * level, 0) for level in range(2, 10)}
LAYERS["M1"] = (19, 0)


def lef_pins(path):
    """{macro: [(layer, (x1, y1, x2, y2)), ...]} of every supply pin shape."""
    macros = {}
    macro = pin = layer = None
    supply = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PROPERTYDEFINITIONS":
            pin = None
        elif words[0] == "MACRO" and len(words) == 2:
            macro = words[1]
            macros[macro] = []
        elif words[0] == "PIN":
            pin = words[1]
            supply = False
        elif words[0] == "USE" and pin:
            supply = words[1] in ("POWER", "GROUND")
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = layer = None
        elif words[0] == "LAYER" and pin:
            layer = words[1]
        elif words[0] == "RECT" and pin and layer and supply:
            macros[macro].append((layer, tuple(float(value) for value in words[1:5])))
    return macros


def main():
    output, *lefs = sys.argv[1:]
    # the cells' own GDS unit, which the merge keeps for the whole layout
    layout = db.Layout()
    layout.dbu = 0.00025
    for path in lefs:
        for macro, shapes in lef_pins(path).items():
            if not shapes:
                raise SystemExit(f"{path}: {macro} has no supply pin shapes")
            cell = layout.create_cell(macro)
            for layer, (x1, y1, x2, y2) in shapes:
                if layer not in LAYERS:
                    raise SystemExit(f"{path}: {macro} has a pin on {layer}, which has no GDS layer here")
                index = layout.layer(*LAYERS[layer])
                cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))
    layout.write(output)


if __name__ == "__main__":
    main()
