#!/usr/bin/env python3
"""Holds the compact top's LEF abstract to the release's: the same pin names, directions, uses, layers and shape
sizes, each signal pin on the same edge of the L and in the same order along it, the notch pins in the listed
order, and an outline of 2:1 with the notch of 0.35 of the width by 0.5 of the height in the northeast corner.

The notch is read from the abstract's obstructions, whose union over all layers is the L, and not from the DEF.
Its sides may miss 0.35 and 0.5 by 0.001 of the outline's width or height plus one site (0.054 um) or one row
(0.27 um). Pin positions, the outline's size and the number and places of the supply stripes are not compared,
since they follow the outline. Supply stripes are held to the release's layers and directions, and each must lie
within the L; their widths are the compact mesh's own (Sabarmati-REE, section "Compact outline") and are
printed, not compared."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from grade_pins import LefError, names_text, numbers, read_abstract, read_order, statements  # noqa: E402

SUPPLY_USES = ("POWER", "GROUND")
# a notch pin ends the wide-metal spacing short of the notch edge, well within this reach
NOTCH_PIN_REACH = 1.0
# the outline is snapped to placement sites in x and to rows in y
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
RATIO_LIMITS = (1.999, 2.001)
NOTCH_WIDTH = 0.35
NOTCH_HEIGHT = 0.5
RELATIVE_TOLERANCE = 0.001
# edges in report order, with the axis that orders the pins along each
EDGE_AXES = {"west edge": 1, "south edge": 0, "notch south side": 0, "notch west side": 1, "east edge": 1,
             "north edge": 0}
NOTCH_SIDES = {"notch south side": "south", "notch west side": "west"}
NOT_ON_EDGE = ("on no edge", "in the notch")


def read_obstructions(path, name):
    """Obstruction rectangles of one macro, as (layer, x0, y0, x1, y1)."""
    shapes = []
    inside = False
    pin = None
    obstruction = False
    layer = None
    found = False
    for number, words in statements(path):
        if not inside:
            inside = words == ["MACRO", name]
            continue
        keyword = words[0]
        if pin is not None:
            pin = None if words == ["END", pin] else pin
        elif obstruction:
            if words == ["END"]:
                obstruction = False
            elif keyword == "LAYER":
                if len(words) < 2:
                    raise LefError(f"line {number}, LAYER without a name")
                layer = words[1]
            elif keyword == "RECT":
                values = words[3:] if words[1:2] == ["MASK"] else words[1:]
                if layer is None or len(values) != 4:
                    raise LefError(f"line {number}, obstruction {' '.join(words)} is not read")
                shapes.append((layer,) + numbers(values, number))
            elif keyword in ("POLYGON", "VIA") or keyword.startswith("END"):
                raise LefError(f"line {number}, obstruction {' '.join(words)} is not read")
        elif keyword == "PIN" and len(words) == 2:
            pin = words[1]
        elif words == ["OBS"]:
            obstruction = True
            found = True
        elif words == ["END", name]:
            break
    if not found:
        raise LefError(f"macro {name} has no OBS")
    return shapes


def notch_of(size, origin, shapes):
    """Lower left corner of the notch that the obstructions leave open in the northeast corner."""
    width, height = size
    boxes = [tuple(round(value + origin[index % 2], 4) for index, value in enumerate(box[1:])) for box in shapes]
    outside = [box for box in boxes if box[0] < 0 or box[1] < 0 or box[2] > width or box[3] > height]
    if outside:
        raise LefError(f"an obstruction {' '.join(f'{value:g}' for value in outside[0])} leaves the outline")

    # cells between every obstruction edge, open where no obstruction covers them
    xs = sorted({0.0, width} | {value for box in boxes for value in (box[0], box[2])})
    ys = sorted({0.0, height} | {value for box in boxes for value in (box[1], box[3])})
    open_cells = [(column, row) for column in range(len(xs) - 1) for row in range(len(ys) - 1)
                  if not any(box[0] <= xs[column] and xs[column + 1] <= box[2] and
                             box[1] <= ys[row] and ys[row + 1] <= box[3] for box in boxes)]
    if not open_cells:
        raise LefError("the obstructions cover the whole box, so the abstract shows no notch")
    columns = [cell[0] for cell in open_cells]
    rows = [cell[1] for cell in open_cells]
    low_x, low_y = xs[min(columns)], ys[min(rows)]
    full = (max(columns) - min(columns) + 1) * (max(rows) - min(rows) + 1)
    if len(open_cells) != full or xs[max(columns) + 1] != width or ys[max(rows) + 1] != height or low_x <= 0 \
            or low_y <= 0:
        raise LefError(f"the obstructions leave open more than one rectangle in the northeast corner "
                       f"(from {low_x:g} {low_y:g})")
    return low_x, low_y


def read_layout(path, name):
    """Outline, notch corner and pins of an abstract, with positions from the macro's origin; None where
    unreadable, with the reason."""
    abstract, fault = read_abstract(path, name)
    if fault:
        return None, None, None, fault
    (size, origin), pins = abstract
    moved = {}
    for pin, (direction, use, shapes) in pins.items():
        moved[pin] = (direction, use, tuple((layer, kind, tuple(round(value + origin[index % 2], 4)
                                                                for index, value in enumerate(values)))
                                            for layer, kind, values in shapes))
    try:
        notch = notch_of(size, origin, read_obstructions(path, name))
    except (OSError, UnicodeDecodeError, LefError) as error:
        return size, None, moved, f"the notch of {path} cannot be read ({error})"
    return size, notch, moved, None


def shape_size(kind, values):
    """A shape with its lowest x and y moved to zero."""
    low_x, low_y = min(values[0::2]), min(values[1::2])
    return kind, tuple(round(value - (low_x, low_y)[index % 2], 4) for index, value in enumerate(values))


def sizes_of(shapes):
    return tuple(sorted((layer,) + shape_size(kind, values) for layer, kind, values in shapes))


def sizes_text(sizes):
    return ", ".join(f"{layer} {kind} {values[2]:g} x {values[3]:g}" if kind == "RECT" and len(values) == 4
                     else f"{layer} {kind}" for layer, kind, values in sizes)


def change_text(pin, release, compact):
    release_direction, release_use, release_shapes = release
    compact_direction, compact_use, compact_shapes = compact
    if release_direction != compact_direction:
        return f"{pin} {release_direction} to {compact_direction}"
    if release_use != compact_use:
        return f"{pin} use {release_use} to {compact_use}"
    release_layers = sorted({shape[0] for shape in release_shapes})
    compact_layers = sorted({shape[0] for shape in compact_shapes})
    if release_layers != compact_layers:
        return f"{pin} on {'/'.join(release_layers)} to {'/'.join(compact_layers)}"
    if release_use not in SUPPLY_USES and sizes_of(release_shapes) != sizes_of(compact_shapes):
        return f"{pin} {sizes_text(sizes_of(release_shapes))} to {sizes_text(sizes_of(compact_shapes))}"
    return None


def box_of(shapes):
    return (min(min(values[0::2]) for _, _, values in shapes), min(min(values[1::2]) for _, _, values in shapes),
            max(max(values[0::2]) for _, _, values in shapes), max(max(values[1::2]) for _, _, values in shapes))


def edge_of(shapes, size, notch):
    """The edges of the L that a pin's shapes touch, or where it stands if on none."""
    width, height = size
    notch_x, notch_y = notch
    x0, y0, x1, y1 = box_of(shapes)
    if x1 > notch_x and y1 > notch_y:
        return ("in the notch",)
    edges = [edge for edge, touches in (("west edge", x0 == 0), ("south edge", y0 == 0), ("east edge", x1 == width),
                                        ("north edge", y1 == height),
                                        ("notch south side", x0 >= notch_x and notch_y - NOTCH_PIN_REACH <= y1),
                                        ("notch west side", y0 >= notch_y and notch_x - NOTCH_PIN_REACH <= x1))
             if touches]
    return tuple(edges) or ("on no edge",)


def place_text(edges):
    return edges[0] if edges[0] in NOT_ON_EDGE else "on the " + " and ".join(edges)


def ranks(places):
    """Place of each pin along an edge, counted from 1; pins at the same coordinate share a place."""
    return {pin: 1 + sum(other < place for other in places.values()) for pin, place in places.items()}


def stripes_of(pins, size, notch):
    """Layer, direction, width and distances to the ends of the L of each supply pin's rectangles."""
    width, height = size
    notch_x, notch_y = notch
    stripes = set()
    for pin, (_, use, shapes) in pins.items():
        if use not in SUPPLY_USES:
            continue
        for layer, kind, values in shapes:
            if kind != "RECT":
                stripes.add((pin, layer, kind))
                continue
            x0, y0, x1, y1 = values
            if y1 - y0 >= x1 - x0:
                top = notch_y if x1 > notch_x else height
                stripes.add((pin, layer, "vertical", round(x1 - x0, 4), round(y0, 4), round(top - y1, 4)))
            else:
                right = notch_x if y1 > notch_y else width
                stripes.add((pin, layer, "horizontal", round(y1 - y0, 4), round(x0, 4), round(right - x1, 4)))
    return stripes


def stripe_text(stripe):
    if len(stripe) == 3:
        return f"{stripe[0]} {stripe[2]} on {stripe[1]}"
    pin, layer, direction, across, low, high = stripe
    ends = ("the south edge", "the north edge or the notch") if direction == "vertical" else \
        ("the west edge", "the east edge or the notch")
    reach = f"{high:g} um from {ends[1]}" if high >= 0 else f"{-high:g} um into the notch"
    return f"{pin} {direction} {across:g} um on {layer}, {low:g} um from {ends[0]} and {reach}"


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--release", required=True, help="the release's LEF abstract")
    parser.add_argument("--compact", required=True, help="the compact top's LEF abstract")
    parser.add_argument("--order", required=True, help="notch pins as 'side pin' lines from the inner corner outwards")
    parser.add_argument("--label", help="name at the head of each line, the macro's by default")
    options = parser.parse_args(arguments)
    label = options.label or options.macro
    failures = 0

    def report(item, text, passed):
        nonlocal failures
        print(f"{label} {item}: {text} {'PASS' if passed else 'FAIL'}")
        failures += not passed

    release_size, release_notch, release_pins, release_fault = read_layout(options.release, options.macro)
    compact_size, compact_notch, compact_pins, compact_fault = read_layout(options.compact, options.macro)

    # outline and notch
    if compact_size is None:
        report("outline", f"not read, {compact_fault}", False)
    else:
        width, height = compact_size
        ratio = width / height
        report("outline", f"{width:g} x {height:g} um, width over height {ratio:.4f} "
               f"(from {RATIO_LIMITS[0]:g} to {RATIO_LIMITS[1]:g})", RATIO_LIMITS[0] <= ratio <= RATIO_LIMITS[1])
    if compact_notch is None:
        report("notch", f"not read, {compact_fault}", False)
    else:
        notch_width, notch_height = width - compact_notch[0], height - compact_notch[1]
        width_tolerance = RELATIVE_TOLERANCE * width + SITE_WIDTH
        height_tolerance = RELATIVE_TOLERANCE * height + ROW_HEIGHT
        passed = abs(notch_width - NOTCH_WIDTH * width) <= width_tolerance and \
            abs(notch_height - NOTCH_HEIGHT * height) <= height_tolerance
        report("notch", f"{notch_width:g} x {notch_height:g} um in the northeast corner from {compact_notch[0]:g} "
               f"{compact_notch[1]:g}, read from the obstructions, {notch_width / width:.4f} of the width and "
               f"{notch_height / height:.4f} of the height ({NOTCH_WIDTH:g} within {width_tolerance:.3f} um and "
               f"{NOTCH_HEIGHT:g} within {height_tolerance:.3f} um)", passed)

    # pin names, directions, uses, layers and shape sizes
    pins_fault = " and ".join(fault for fault in (release_fault, compact_fault)
                              if fault and (release_pins is None or compact_pins is None))
    if pins_fault:
        report("pins", f"not compared, {pins_fault}", False)
    else:
        missing = sorted(set(release_pins) - set(compact_pins))
        added = sorted(set(compact_pins) - set(release_pins))
        changed = [text for text in (change_text(pin, release_pins[pin], compact_pins[pin])
                                     for pin in sorted(set(release_pins) & set(compact_pins))) if text]
        if missing or added or changed:
            parts = [f"{len(missing)} missing" + (f" ({names_text(missing)})" if missing else ""),
                     f"{len(added)} added" + (f" ({names_text(added)})" if added else ""),
                     f"{len(changed)} changed" + (f" ({names_text(changed, 3)})" if changed else "")]
            report("pins", ", ".join(parts), False)
        else:
            report("pins", f"{len(release_pins)} with the same direction, use and layers, and the signal pins with "
                   f"the same shape sizes", True)

    notches_fault = " and ".join(fault for fault in (release_fault, compact_fault) if fault)

    # supply stripes
    if notches_fault:
        report("supply stripes", f"not compared, {notches_fault}", False)
    else:
        release_stripes = stripes_of(release_pins, release_size, release_notch)
        compact_stripes = stripes_of(compact_pins, compact_size, compact_notch)
        count = sum(len(shapes) for _, use, shapes in compact_pins.values() if use in SUPPLY_USES)

        def kinds(stripes):
            return {stripe[:3] for stripe in stripes}

        faults = [f"{pin} {direction} on {layer} {where}" for stripes, where in
                  ((kinds(compact_stripes) - kinds(release_stripes), "here only"),
                   (kinds(release_stripes) - kinds(compact_stripes), "in the release only"))
                  for pin, layer, direction in sorted(stripes)]
        faults += [stripe_text(stripe) for stripe in sorted(compact_stripes)
                   if len(stripe) == 3 or min(stripe[4], stripe[5]) < 0]
        widths = sorted({stripe[3] for stripe in compact_stripes if len(stripe) > 3})
        if faults:
            report("supply stripes", names_text(faults, 3), False)
        else:
            report("supply stripes", f"{count} on the release's layers and in its directions, all within the L, "
                   f"{'/'.join(f'{w:g}' for w in widths)} um wide", True)

    # edge of each signal pin
    if notches_fault:
        report("pin edges", f"not compared, {notches_fault}", False)
        for edge in list(EDGE_AXES)[:4]:
            report(f"{edge} order", f"not compared, {notches_fault}", False)
        return 1
    release_edges = {pin: edge_of(shapes, release_size, release_notch)
                     for pin, (_, use, shapes) in release_pins.items() if use not in SUPPLY_USES}
    compact_edges = {pin: edge_of(shapes, compact_size, compact_notch)
                     for pin, (_, use, shapes) in compact_pins.items() if use not in SUPPLY_USES}
    moved = {}
    for pin in sorted(set(release_edges) & set(compact_edges)):
        if release_edges[pin] != compact_edges[pin] or release_edges[pin][0] in NOT_ON_EDGE:
            moved.setdefault((release_edges[pin], compact_edges[pin]), []).append(pin)
    if moved:
        faults = [f"{len(pins)} {place_text(release)} in the release and "
                  f"{'here' if release == compact else place_text(compact) + ' here'} ({names_text(pins, 3)})"
                  for (release, compact), pins in sorted(moved.items())]
        report("pin edges", ", ".join(faults), False)
    else:
        counts = [f"{sum(edge in edges for edges in compact_edges.values())} on the {edge}" for edge in EDGE_AXES
                  if any(edge in edges for edges in compact_edges.values())]
        report("pin edges", f"{', '.join(counts)}, as in the release", True)

    # order along each edge
    try:
        listed = read_order(options.order)
        order_fault = None
    except FileNotFoundError:
        listed, order_fault = {}, f"{options.order} is missing"
    except (OSError, UnicodeDecodeError, ValueError) as error:
        listed, order_fault = {}, f"{options.order} cannot be read ({error})"
    for edge, axis in EDGE_AXES.items():
        on_release = {pin for pin, edges in release_edges.items() if edge in edges}
        on_compact = {pin for pin, edges in compact_edges.items() if edge in edges}
        side = NOTCH_SIDES.get(edge)
        if not on_release and not on_compact and not side:
            continue
        common = on_release & on_compact
        coordinate = "xy"[axis]
        release_ranks = ranks({pin: min(min(values[axis::2]) for _, _, values in release_pins[pin][2])
                               for pin in common})
        compact_ranks = ranks({pin: min(min(values[axis::2]) for _, _, values in compact_pins[pin][2])
                               for pin in common})
        faults = []
        out_of_order = sorted((pin for pin in common if release_ranks[pin] != compact_ranks[pin]),
                              key=release_ranks.get)
        if out_of_order:
            faults.append(f"{len(out_of_order)} of {len(common)} out of the release's order: " +
                          names_text([f"{pin} at place {compact_ranks[pin]} ({release_ranks[pin]} in the release)"
                                      for pin in out_of_order], 4))

        # notch sides also against the listed order, from the inner corner outwards
        if side:
            if order_fault:
                faults.append(order_fault)
            else:
                names = listed.get(side, [])
                absent = [pin for pin in names if pin not in on_compact]
                unlisted = sorted(on_compact - set(names))
                if not names:
                    faults.append(f"no pin listed on the {side} side in {options.order}")
                if absent:
                    faults.append(f"listed but not on this side: {names_text(absent, 4)}")
                if unlisted:
                    faults.append(f"on this side but not listed: {names_text(unlisted, 4)}")
                present = [pin for pin in names if pin in on_compact]
                places = ranks({pin: min(min(values[axis::2]) for _, _, values in compact_pins[pin][2])
                                for pin in present})
                listed_places = {pin: index + 1 for index, pin in enumerate(present)}
                off_list = [pin for pin in present if places[pin] != listed_places[pin]]
                if off_list:
                    faults.append(f"{len(off_list)} out of the listed order: " +
                                  names_text([f"{pin} at place {places[pin]} ({listed_places[pin]} in the list)"
                                              for pin in off_list], 4))

        if faults:
            report(f"{edge} order", ", ".join(faults), False)
        else:
            report(f"{edge} order", f"{len(common)} pins by {coordinate} in the release's order"
                   + (" and in the listed order from the inner corner outwards" if side else ""), True)

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
