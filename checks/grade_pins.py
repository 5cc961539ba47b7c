#!/usr/bin/env python3
"""Holds the top's LEF abstract of a speed grade to the release's: the same outline, the same pins with the same
direction, use, layers and shapes, the notch pins in the listed order, and the same partition outlines."""

import argparse
import sys

# statements that stand on their own line without a semicolon
BLOCK_WORDS = ("MACRO", "PIN", "PORT", "OBS", "END")
# the notch takes the northeast corner, so its pins run east along its south side and north along its west side
SIDE_AXES = {"south": 0, "west": 1}


class LefError(Exception):
    pass


def statements(path):
    """(line number, words) of each LEF statement, with comments and semicolons taken out."""
    pending = []
    start = 0
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            if not pending and words[0] in BLOCK_WORDS and ";" not in words:
                yield number, words
                continue
            for word in words:
                if not pending:
                    start = number
                if word == ";":
                    yield start, pending
                    pending = []
                else:
                    pending.append(word)
    if pending:
        raise LefError(f"line {start}, {pending[0]} without a semicolon")


def numbers(words, number):
    try:
        return tuple(round(float(word), 4) for word in words)
    except ValueError:
        raise LefError(f"line {number}, {' '.join(words)} is not a list of numbers") from None


def read_macro(path, name):
    """Size, origin and pins of one macro: {pin: (direction, use, sorted shapes)}."""
    size = None
    origin = (0.0, 0.0)
    pins = {}
    inside = False
    closed = False
    obstruction = False
    pin = None
    layer = None
    for number, words in statements(path):
        keyword = words[0]
        if not inside:
            inside = words == ["MACRO", name]
            continue

        # macro level
        if pin is None:
            if obstruction:
                obstruction = keyword != "END"
            elif keyword == "END" and words[1:] == [name]:
                closed = True
                break
            elif keyword == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise LefError(f"line {number}, SIZE is not 'width BY height'")
                size = numbers([words[1], words[3]], number)
            elif keyword == "ORIGIN":
                if len(words) != 3:
                    raise LefError(f"line {number}, ORIGIN is not 'x y'")
                origin = numbers(words[1:], number)
            elif keyword == "PIN":
                if len(words) != 2 or words[1] in pins:
                    raise LefError(f"line {number}, {' '.join(words)} without a name or given twice")
                pin = words[1]
                pins[pin] = [None, None, []]
                layer = None
            elif keyword == "OBS":
                obstruction = True
            elif keyword in ("MACRO", "END"):
                raise LefError(f"line {number}, {' '.join(words)} inside macro {name}")
            continue

        # pin level
        if keyword == "END" and words[1:] == [pin]:
            pins[pin][2] = tuple(sorted(pins[pin][2]))
            pin = None
        elif keyword in ("MACRO", "PIN", "OBS") or (keyword == "END" and len(words) > 1):
            raise LefError(f"line {number}, {' '.join(words)} inside pin {pin}")
        elif keyword in ("DIRECTION", "USE", "LAYER") and len(words) < 2:
            raise LefError(f"line {number}, {keyword} without a value")
        elif keyword == "DIRECTION":
            pins[pin][0] = words[1]
        elif keyword == "USE":
            pins[pin][1] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword in ("RECT", "POLYGON"):
            if layer is None:
                raise LefError(f"line {number}, {keyword} of pin {pin} before any LAYER")
            shape = numbers(words[3:] if words[1:2] == ["MASK"] else words[1:], number)
            if (len(shape) != 4) if keyword == "RECT" else (len(shape) < 6 or len(shape) % 2):
                raise LefError(f"line {number}, {keyword} with {len(shape)} values")
            pins[pin][2].append((layer, keyword, shape))
        elif keyword == "VIA":
            if len(words) < 4:
                raise LefError(f"line {number}, VIA is not 'x y name'")
            pins[pin][2].append((words[-1], keyword, numbers(words[-3:-1], number)))

    if not inside:
        raise LefError(f"no macro {name}")
    if not closed:
        raise LefError(f"macro {name} has no END" + (f", pin {pin} is left open" if pin else ""))
    if size is None:
        raise LefError(f"macro {name} has no SIZE")
    if not pins:
        raise LefError(f"macro {name} has no pins")
    return (size, origin), {pin: tuple(fields) for pin, fields in pins.items()}


def read_abstract(path, name):
    """The macro of a LEF file, or the reason it cannot be read."""
    try:
        return read_macro(path, name), None
    except FileNotFoundError:
        return None, f"{path} is missing"
    except (OSError, UnicodeDecodeError, LefError) as error:
        return None, f"{path} cannot be read ({error})"


def read_order(path):
    """Notch pins by side, from the inner corner outwards."""
    order = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 2 or words[0] not in SIDE_AXES:
                raise ValueError(f"line {number} is not 'south PIN' or 'west PIN'")
            order.setdefault(words[0], []).append(words[1])
    if not order:
        raise ValueError("no pins")
    return order


def outline_text(outline):
    (width, height), (x, y) = outline
    text = f"{width:g} x {height:g} um"
    return text + (f" at origin {x:g} {y:g}" if (x, y) != (0.0, 0.0) else "")


def lowest(shapes, axis):
    """Lowest x or y of a pin's shapes."""
    return min(min(shape[2][axis::2]) for shape in shapes)


def offset(release, grade):
    """The one offset by which every shape of a pin moved, or None."""
    if len(release) != len(grade):
        return None
    offsets = set()
    for (release_layer, release_kind, release_shape), (grade_layer, grade_kind, grade_shape) in zip(release, grade):
        if (release_layer, release_kind, len(release_shape)) != (grade_layer, grade_kind, len(grade_shape)):
            return None
        offsets.update((round(grade_shape[index] - release_shape[index], 4),
                        round(grade_shape[index + 1] - release_shape[index + 1], 4))
                       for index in range(0, len(release_shape), 2))
    return offsets.pop() if len(offsets) == 1 else None


def change_text(name, release, grade):
    release_direction, release_use, release_shapes = release
    grade_direction, grade_use, grade_shapes = grade
    if release_direction != grade_direction:
        return f"{name} {release_direction} to {grade_direction}"
    if release_use != grade_use:
        return f"{name} use {release_use} to {grade_use}"
    release_layers = sorted({shape[0] for shape in release_shapes})
    grade_layers = sorted({shape[0] for shape in grade_shapes})
    if release_layers != grade_layers:
        return f"{name} on {'/'.join(release_layers)} to {'/'.join(grade_layers)}"

    # shapes are sorted by layer and corner, and keep that order when they all move alike
    moved = offset(release_shapes, grade_shapes)
    if moved is None:
        return f"{name} other shapes"
    steps = [f"{abs(value):g} um {directions[value > 0]}"
             for value, directions in zip(moved, (("west", "east"), ("south", "north"))) if value]
    return f"{name} moved {' and '.join(steps)}"


def names_text(names, limit=6):
    text = ", ".join(names[:limit])
    return text + (f" and {len(names) - limit} more" if len(names) > limit else "")


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, metavar="MACRO:RELEASE_LEF:GRADE_LEF")
    parser.add_argument("--partition", action="append", default=[], metavar="MACRO:RELEASE_LEF:GRADE_LEF")
    parser.add_argument("--order", required=True, help="notch pins as 'side pin' lines from the inner corner outwards")
    options = parser.parse_args(arguments)
    for entry in [options.top] + options.partition:
        if len(entry.split(":")) != 3:
            parser.error(f"{entry} is not MACRO:RELEASE_LEF:GRADE_LEF")
    failures = 0

    def report(label, text, passed):
        nonlocal failures
        print(f"{label}: {text} {'PASS' if passed else 'FAIL'}")
        failures += not passed

    def read_pair(entry):
        name, release_path, grade_path = entry.split(":")
        release, release_fault = read_abstract(release_path, name)
        grade, grade_fault = read_abstract(grade_path, name)
        return name, release, grade, " and ".join(fault for fault in (release_fault, grade_fault) if fault)

    def compare_outline(name, release, grade, fault):
        if fault:
            report(f"{name} outline", f"not compared, {fault}", False)
        elif release[0] == grade[0]:
            report(f"{name} outline", f"{outline_text(release[0])}, the same", True)
        else:
            report(f"{name} outline",
                   f"{outline_text(release[0])} in the release, {outline_text(grade[0])} in the grade", False)

    # outline and pins of the top
    top, release, grade, fault = read_pair(options.top)
    compare_outline(top, release, grade, fault)
    if fault:
        report(f"{top} pins", f"not compared, {fault}", False)
    else:
        release_pins, grade_pins = release[1], grade[1]
        missing = sorted(set(release_pins) - set(grade_pins))
        added = sorted(set(grade_pins) - set(release_pins))
        changed = [change_text(pin, release_pins[pin], grade_pins[pin])
                   for pin in sorted(set(release_pins) & set(grade_pins)) if release_pins[pin] != grade_pins[pin]]
        if missing or added or changed:
            parts = [f"{len(missing)} missing" + (f" ({names_text(missing)})" if missing else ""),
                     f"{len(added)} added" + (f" ({names_text(added)})" if added else ""),
                     f"{len(changed)} moved or changed" + (f" ({names_text(changed)})" if changed else "")]
            report(f"{top} pins", ", ".join(parts), False)
        else:
            report(f"{top} pins", f"{len(release_pins)} with the same direction, use, layers and shapes", True)

    # notch pin order
    # Each pin is placed by the lowest x of its shapes on the south side and the lowest y on the west side, as
    # the layout check measures it. Two pins at the same place have no order, so they fail.
    try:
        order = read_order(options.order)
    except FileNotFoundError:
        order = {}
        report(f"{top} notch pin order", f"{options.order} is missing", False)
    except (OSError, UnicodeDecodeError, ValueError) as error:
        order = {}
        report(f"{top} notch pin order", f"{options.order} cannot be read ({error})", False)
    for side, listed in order.items():
        label = f"{top} notch {side} side"
        if fault:
            report(label, f"not compared, {fault}", False)
            continue
        faults = []
        placed = {}
        for version, pins in (("release", release[1]), ("grade", grade[1])):
            absent = [pin for pin in listed if pin not in pins]
            if absent:
                faults.append(f"no pin {names_text(absent, 3)} in the {version}")
                continue
            places = {pin: lowest(pins[pin][2], SIDE_AXES[side]) for pin in listed}
            for inner, outer in zip(listed, listed[1:]):
                if places[outer] <= places[inner]:
                    faults.append(f"{outer} at {places[outer]:g} um is not beyond {inner} at {places[inner]:g} um "
                                  f"in the {version}")
                    break
            placed[version] = sorted(listed, key=places.get)
        if len(placed) == 2 and placed["release"] != placed["grade"]:
            index = next(index for index, (first, second) in enumerate(zip(placed["release"], placed["grade"]))
                         if first != second)
            faults.append(f"place {index + 1} holds {placed['release'][index]} in the release and "
                          f"{placed['grade'][index]} in the grade")
        if faults:
            report(label, ", ".join(faults), False)
        else:
            report(label, f"{len(listed)} pins from the inner corner outwards as listed, in the release and the grade",
                   True)

    # partition outlines
    # only the outline, since a partition's pins may move in the grade
    for entry in options.partition:
        compare_outline(*read_pair(entry))

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
