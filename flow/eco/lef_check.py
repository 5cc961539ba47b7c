"""Holds a partition's LEF abstract after the ECO to the frozen one: the same macro size and origin, and the
same pins with the same direction, use, layers and shapes."""

import argparse
import re
import sys


def read_macro(path, name):
    """Size, origin and pins of one macro: {pin: (direction, use, sorted shapes)}."""
    with open(path) as text:
        source = text.read()
    match = re.search(rf"^MACRO\s+{re.escape(name)}\s*$(.*?)^END\s+{re.escape(name)}\s*$", source, re.S | re.M)
    if not match:
        raise SystemExit(f"{path} has no macro {name}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    outline = (tuple(float(value) for value in size.groups()) if size else None,
               tuple(float(value) for value in origin.groups()) if origin else (0.0, 0.0))
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        pin_name, pin_body = pin.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        pins[pin_name] = (direction.group(1) if direction else None, use.group(1) if use else None,
                          tuple(sorted(shapes)))
    return outline, pins


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--eco", required=True)
    options = parser.parse_args(arguments)

    frozen_outline, frozen_pins = read_macro(options.frozen, options.macro)
    eco_outline, eco_pins = read_macro(options.eco, options.macro)
    failed = False

    if frozen_outline == eco_outline:
        print(f"{options.macro} outline: {frozen_outline[0][0]} x {frozen_outline[0][1]} um, the same PASS")
    else:
        print(f"{options.macro} outline: {frozen_outline} frozen, {eco_outline} after the ECO FAIL")
        failed = True

    missing = sorted(set(frozen_pins) - set(eco_pins))
    extra = sorted(set(eco_pins) - set(frozen_pins))
    changed = sorted(pin for pin in set(frozen_pins) & set(eco_pins) if frozen_pins[pin] != eco_pins[pin])
    if missing or extra or changed:
        print(f"{options.macro} pins: {len(missing)} missing ({' '.join(missing[:5])}), {len(extra)} added "
              f"({' '.join(extra[:5])}), {len(changed)} with other shapes ({' '.join(changed[:5])}) FAIL")
        failed = True
    else:
        print(f"{options.macro} pins: {len(frozen_pins)} with the same direction, layers and shapes PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
