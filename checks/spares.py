#!/usr/bin/env python3
import argparse
import collections
import math
import re
import sys

SPARE_NAME = re.compile(r"spare_i(\d{3})_(\d{2})")
STANDARD_CELL = re.compile(r"\w+_ASAP7_75t_(R|L|SL)")
PHYSICAL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")
REGISTER_PREFIXES = ("SDFH", "DFF")
TIE_PREFIXES = ("TIELO", "TIEHI")
# hold and scan buffers that may sit between a spare flop and the next flop of its chain
BUFFER_PREFIXES = ("BUF", "HB")
BLOCK_CLASSES = ("BLOCK", "RING", "PAD", "COVER")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROTATED = {"E", "W", "FE", "FW"}
ROW_ORIENTATIONS = {"N": {"N", "FN"}, "FN": {"N", "FN"}, "S": {"S", "FS"}, "FS": {"S", "FS"}}
# sections that this reader passes over whole
SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "PINS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS",
                    "SCANCHAINS", "PROPERTYDEFINITIONS", "PINPROPERTIES", "STYLES", "SLOTS"}
PROBLEMS_SHOWN = 6

Macro = collections.namedtuple("Macro", "name kind width height pins")
Component = collections.namedtuple("Component", "name master status x y orient")
Row = collections.namedtuple("Row", "name x y orient sites step")


class ReadError(Exception):
    pass


def read_lefs(paths):
    macros = {}
    for path in paths:
        try:
            with open(path) as lef:
                lines = lef.readlines()
        except OSError as error:
            raise ReadError(f"cannot read {path}: {error.strerror}") from None
        name = None
        pin = None
        for number, line in enumerate(lines, 1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO" and len(words) == 2:
                name, kind, size, pins, pin = words[1], "", None, {}, None
            elif name is None:
                continue
            elif keyword == "CLASS" and pin is None:
                kind = " ".join(word for word in words[1:] if word != ";")
            elif keyword == "SIZE" and pin is None:
                if len(words) < 4 or words[2] != "BY":
                    raise ReadError(f"{path} line {number}: SIZE of {name} is malformed")
                try:
                    size = (float(words[1]), float(words[3]))
                except ValueError:
                    raise ReadError(f"{path} line {number}: SIZE of {name} is malformed") from None
            elif keyword == "PIN" and len(words) >= 2:
                pin = words[1]
                pins[pin] = [None, None]
            elif keyword == "DIRECTION" and pin is not None:
                pins[pin][0] = words[1]
            elif keyword == "USE" and pin is not None:
                pins[pin][1] = words[1]
            elif keyword == "END" and len(words) >= 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    width, height = size if size else (None, None)
                    macros[name] = Macro(name, kind, width, height, {key: tuple(value) for key, value in pins.items()})
                    name = None
    return macros


def def_statements(lines, start, end):
    statement = []
    for line in lines[start:end]:
        for word in line.split():
            if word == ";":
                yield statement
                statement = []
            elif word.endswith(";") and not word.endswith("\\;"):
                statement.append(word[:-1])
                yield statement
                statement = []
            else:
                statement.append(word)
    if statement:
        raise ReadError(f"statement {' '.join(statement[:3])} has no semicolon")


def read_component(words):
    if len(words) < 3 or words[0] != "-":
        raise ReadError(f"component statement {' '.join(words[:4])} is malformed")
    name, master = words[1], words[2]
    status, x, y, orient = None, None, None, None
    for index in range(3, len(words)):
        if words[index - 1] != "+":
            continue
        if words[index] in ("PLACED", "FIXED", "COVER"):
            place = words[index + 1:index + 6]
            if len(place) < 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTATIONS:
                raise ReadError(f"placement of {name} is malformed")
            try:
                x, y = int(place[1]), int(place[2])
            except ValueError:
                raise ReadError(f"placement of {name} is malformed") from None
            status, orient = words[index], place[4]
        elif words[index] == "UNPLACED":
            status = "UNPLACED"
    return Component(name, master, status, x, y, orient)


def read_net(words):
    if len(words) < 2 or words[0] != "-":
        raise ReadError(f"net statement {' '.join(words[:4])} is malformed")
    connections = []
    index = 2
    while index < len(words) and words[index] != "+":
        if words[index] != "(" or index + 3 >= len(words):
            raise ReadError(f"connection list of net {words[1]} is malformed")
        if words[index + 3] == ")":
            close = index + 3
        elif words[index + 3:index + 6] == ["+", "SYNTHESIZED", ")"]:
            close = index + 5
        else:
            raise ReadError(f"connection list of net {words[1]} is malformed")
        connections.append((words[index + 1], words[index + 2]))
        index = close + 1
    return words[1], connections


class Design:
    """Units, rows, components and net connections of one DEF, coordinates in database units."""

    def __init__(self, path):
        self.path = path
        self.units = None
        self.rows = []
        self.components = {}
        self.nets = {}
        self.pin_nets = {}
        try:
            with open(path) as design:
                lines = design.readlines()
        except OSError as error:
            raise ReadError(f"cannot read {path}: {error.strerror}") from None
        try:
            self.read(lines)
        except ReadError as error:
            raise ReadError(f"{path}: {error}") from None
        if self.units is None:
            raise ReadError(f"{path} gives no UNITS DISTANCE MICRONS")
        if not self.components:
            raise ReadError(f"{path} holds no COMPONENTS")

    def read(self, lines):
        number = 0
        while number < len(lines):
            words = lines[number].split()
            number += 1
            if not words:
                continue
            keyword = words[0]
            if keyword == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) < 4:
                    raise ReadError(f"line {number}: UNITS is malformed")
                try:
                    self.units = int(words[3])
                except ValueError:
                    raise ReadError(f"line {number}: UNITS is malformed") from None
            elif keyword == "ROW":
                self.rows.extend(self.read_row(words, number))
            elif keyword in ("COMPONENTS", "NETS") or keyword in SKIPPED_SECTIONS:
                end = number
                while end < len(lines) and lines[end].split()[:2] != ["END", keyword]:
                    end += 1
                if end == len(lines):
                    raise ReadError(f"{keyword} at line {number} has no END {keyword}")
                if keyword in ("COMPONENTS", "NETS"):
                    self.read_section(keyword, words, number, lines, end)
                number = end + 1

    def read_row(self, words, number):
        try:
            x, y = int(words[3]), int(words[4])
            orient = words[5]
            columns, rows, step_x, step_y = 1, 1, 0, 0
            if "DO" in words:
                at = words.index("DO")
                columns, rows = int(words[at + 1]), int(words[at + 3])
                if "STEP" in words:
                    at = words.index("STEP")
                    step_x, step_y = int(words[at + 1]), int(words[at + 2])
        except (IndexError, ValueError):
            raise ReadError(f"line {number}: ROW is malformed") from None
        if orient not in ORIENTATIONS:
            raise ReadError(f"line {number}: ROW orientation {orient} is unknown")
        if rows > 1:
            return [Row(f"{words[1]}[{index}]", x, y + index * step_y, orient, columns, step_x)
                    for index in range(rows)]
        return [Row(words[1], x, y, orient, columns, step_x)]

    def read_section(self, keyword, words, number, lines, end):
        try:
            declared = int(words[1])
        except (IndexError, ValueError):
            raise ReadError(f"line {number}: {keyword} gives no count") from None
        found = 0
        for statement in def_statements(lines, number, end):
            found += 1
            if keyword == "COMPONENTS":
                component = read_component(statement)
                if component.name in self.components:
                    raise ReadError(f"component {component.name} appears twice")
                self.components[component.name] = component
            else:
                name, connections = read_net(statement)
                self.nets[name] = connections
                for connection in connections:
                    if connection[0] != "PIN" and connection[0] not in self.components:
                        raise ReadError(f"net {name} connects {connection[0]}, which is no component")
                    if connection in self.pin_nets:
                        raise ReadError(f"pin {' '.join(connection)} is on nets {self.pin_nets[connection]} and {name}")
                    self.pin_nets[connection] = name
        if found != declared:
            raise ReadError(f"{keyword} declares {declared:,} and holds {found:,}")

    def microns(self, value):
        return value / self.units


def plain(name):
    return name.replace("\\", "")


class Level:
    """The components of one DEF sorted into cells, physical cells, blocks, registers and spare islands."""

    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.cells = []
        self.physical = []
        self.blocks = []
        self.unlisted_blocks = []
        self.registers = []
        self.islands = collections.defaultdict(list)
        self.misnamed = []
        unknown = set()
        for component in design.components.values():
            macro = macros.get(component.master)
            if macro is None:
                if STANDARD_CELL.fullmatch(component.master):
                    unknown.add(component.master)
                else:
                    self.unlisted_blocks.append(component)
                continue
            if macro.kind.split()[:1] and macro.kind.split()[0] in BLOCK_CLASSES:
                self.blocks.append(component)
                continue
            if component.master.startswith(PHYSICAL_PREFIXES):
                self.physical.append(component)
                continue
            if macro.width is None:
                unknown.add(component.master)
                continue
            self.cells.append(component)
            spare = SPARE_NAME.fullmatch(component.name)
            if spare:
                self.islands[int(spare.group(1))].append(component)
            elif component.name.startswith("spare"):
                self.misnamed.append(component.name)
            elif component.master.startswith(REGISTER_PREFIXES):
                self.registers.append(component)
        if unknown:
            raise ReadError(f"no LEF gives the size of {listed(sorted(unknown))}")
        for cells in self.islands.values():
            cells.sort(key=lambda cell: cell.name)

    def spares(self):
        return [cell for number in sorted(self.islands) for cell in self.islands[number]]

    def box(self, component):
        macro = self.macros[component.master]
        width = round(macro.width * self.design.units)
        height = round(macro.height * self.design.units)
        if component.orient in ROTATED:
            width, height = height, width
        return component.x, component.y, component.x + width, component.y + height

    def centre(self, component):
        left, bottom, right, top = self.box(component)
        return (left + right) / 2, (bottom + top) / 2

    def island_centre(self, number):
        boxes = [self.box(cell) for cell in self.islands[number]]
        left = min(box[0] for box in boxes)
        bottom = min(box[1] for box in boxes)
        right = max(box[2] for box in boxes)
        top = max(box[3] for box in boxes)
        return (left + right) / 2, (bottom + top) / 2

    def unplaced(self, components):
        return [component for component in components if component.status not in ("PLACED", "FIXED", "COVER")]

    def signal_pins(self, component, direction):
        pins = []
        for pin, (pin_direction, use) in self.macros[component.master].pins.items():
            if use in ("POWER", "GROUND"):
                continue
            if pin_direction is None:
                raise ReadError(f"the LEF gives no direction for pin {pin} of {component.master}")
            if pin_direction == direction:
                pins.append(pin)
        return pins

    def loads(self, component, pin):
        net = self.design.pin_nets.get((component.name, pin))
        if net is None:
            return []
        return [connection for connection in self.design.nets[net] if connection != (component.name, pin)]

    def scan_loads_only(self, loads, seen):
        for instance, pin in loads:
            if instance == "PIN" or pin == "SI":
                continue
            component = self.design.components.get(instance)
            if component is None or not component.master.startswith(BUFFER_PREFIXES) or instance in seen:
                return False
            seen.add(instance)
            for output in self.signal_pins(component, "OUTPUT"):
                if not self.scan_loads_only(self.loads(component, output), seen):
                    return False
        return True

    def state(self, component, number):
        """free or used, by the rule of a later metal-only change, and the nets on the cell's signal pins."""
        ties = {f"spare_i{number:03d}_lo", f"spare_i{number:03d}_hi"}
        inputs = self.signal_pins(component, "INPUT")
        outputs = self.signal_pins(component, "OUTPUT")
        pin_nets = self.design.pin_nets
        if component.master.startswith(TIE_PREFIXES):
            used = any(self.loads(component, pin) for pin in outputs)
        elif component.master.startswith(REGISTER_PREFIXES):
            used = pin_nets.get((component.name, "D")) not in ties or not all(
                self.scan_loads_only(self.loads(component, pin), set()) for pin in outputs)
        else:
            used = any(pin_nets.get((component.name, pin)) not in ties for pin in inputs) or any(
                self.loads(component, pin) for pin in outputs)
        nets = {pin: pin_nets.get((component.name, pin)) for pin in inputs + outputs}
        return ("used" if used else "free"), nets


def parse_mix(text):
    mix = {}
    for entry in text.split(","):
        master, _, count = entry.strip().partition(":")
        if not master or not count.strip().isdigit() or int(count) < 1 or master in mix:
            raise ReadError(f"--mix entry '{entry.strip()}' is not MASTER:COUNT")
        mix[master] = int(count)
    return mix


def parse_share(text):
    low, _, high = text.partition(":")
    try:
        low, high = float(low), float(high)
    except ValueError:
        raise ReadError(f"--share '{text}' is not PCT-MIN:PCT-MAX") from None
    if low > high:
        raise ReadError(f"--share '{text}' has its minimum over its maximum")
    return low, high


def listed(problems):
    shown = ", ".join(problems[:PROBLEMS_SHOWN])
    if len(problems) > PROBLEMS_SHOWN:
        shown += f" and {len(problems) - PROBLEMS_SHOWN} more"
    return shown


def verdict(problems):
    return "FAIL" if problems else "PASS"


def check_islands(level, mix, islands_min):
    problems = []
    count = len(level.islands)
    if level.misnamed:
        problems.append(f"cells not named spare_iNNN_MM ({listed(sorted(level.misnamed))})")
    if not count:
        problems.append("no spare cell (spare_iNNN_MM) found")
    else:
        missing = [f"{number:03d}" for number in range(max(level.islands) + 1) if number not in level.islands]
        if missing:
            problems.append(f"island {', '.join(missing)} missing")
    if islands_min is not None and count < islands_min:
        problems.append("fewer than planned")
    for number in sorted(level.islands):
        found = collections.Counter(cell.master for cell in level.islands[number])
        for master in sorted(set(found) | set(mix)):
            if found[master] != mix.get(master, 0):
                problems.append(f"island {number:03d} has {found[master]} {master} for {mix.get(master, 0)} planned")
    text = f"{count} islands"
    if islands_min is not None:
        text += f" (at least {islands_min} planned)"
    text += f", {listed(problems)}" if problems else ", mix as planned in every island"
    return problems, text


def check_reach(level, reach, nearest):
    problems = []
    if not level.registers:
        problems.append("no register found")
    if not level.islands:
        problems.append("no island to measure from")
    unplaced = level.unplaced(level.registers + level.spares())
    if unplaced:
        problems.append(f"{len(unplaced)} registers or spares not placed ({plain(unplaced[0].name)})")
    if problems:
        return problems, f"{len(level.registers):,} registers, {listed(problems)}"
    farthest = max(nearest, key=lambda entry: entry[2])
    beyond = sum(1 for entry in nearest if entry[2] > reach)
    text = f"{len(level.registers):,} registers, farthest {farthest[2]:.1f} um ({plain(farthest[0].name)})"
    if beyond:
        problems.append(f"{beyond:,} beyond")
        text += f", {beyond:,} of them beyond it"
    return problems, text


def check_share(level, low, high):
    spares = len(level.spares())
    cells = len(level.cells)
    share = 100.0 * spares / cells if cells else 0.0
    problems = [] if cells and spares and low <= share <= high else ["out of range"]
    blocks = len(level.blocks) + len(level.unlisted_blocks)
    text = (f"{spares:,} of {cells:,} cells, {share:.2f}% against {low:g} to {high:g}%, leaving out "
            f"{len(level.physical):,} fill, decap and tap cells and {blocks:,} blocks")
    return problems, text


def check_rows(level):
    problems = []
    design = level.design
    if not level.islands:
        problems.append("no island")
    for number in sorted(level.islands):
        cells = level.islands[number]
        unplaced = level.unplaced(cells)
        if unplaced:
            problems.append(f"island {number:03d} has {len(unplaced)} cells not placed")
            continue
        cells = sorted(cells, key=lambda cell: cell.x)
        heights = sorted({cell.y for cell in cells})
        if len(heights) > 1:
            rows = " and ".join(f"{design.microns(y):.3f}" for y in heights)
            problems.append(f"island {number:03d} spans rows at y {rows} um")
            continue
        left = cells[0].x
        right = level.box(cells[-1])[2]
        row = next((row for row in design.rows if row.y == heights[0] and row.x <= left
                    and right <= row.x + row.sites * row.step), None)
        if row is None:
            problems.append(f"island {number:03d} at y {design.microns(heights[0]):.3f} um lies in no row")
            continue
        orientations = {cell.orient for cell in cells}
        if not orientations <= ROW_ORIENTATIONS.get(row.orient, {row.orient}):
            problems.append(f"island {number:03d} has orientation {', '.join(sorted(orientations))} in row "
                            f"{row.name} ({row.orient})")
        if row.step and (left - row.x) % row.step:
            problems.append(f"island {number:03d} is off the site grid of row {row.name}")
        for first, second in zip(cells, cells[1:]):
            edge = level.box(first)[2]
            if edge < second.x:
                problems.append(f"island {number:03d} has a gap of {design.microns(second.x - edge):.3f} um after "
                                f"{first.name}")
            elif edge > second.x:
                problems.append(f"island {number:03d} has {first.name} overlapping {second.name}")
    count = len(level.islands)
    text = f"{listed(problems)}" if problems else f"{count} islands, each an abutted run in one row"
    return problems, text


def nearest_islands(level):
    """(register, island number, distance in microns) of each register."""
    centres = [(number, level.island_centre(number)) for number in sorted(level.islands)]
    nearest = []
    for register in level.registers:
        x, y = level.centre(register)
        number, distance = min(((number, math.hypot(x - cx, y - cy)) for number, (cx, cy) in centres),
                               key=lambda entry: entry[1])
        nearest.append((register, number, level.design.microns(distance)))
    return nearest


def write_report(path, level, nearest):
    counts = collections.Counter(entry[1] for entry in nearest)
    farthest = {}
    for register, number, distance in nearest:
        farthest[number] = max(farthest.get(number, 0.0), distance)
    with open(path, "w") as report:
        report.write("island\tcells\tx_um\ty_um\tregisters_nearest\tfarthest_register_um\tused\n")
        for number in sorted(level.islands):
            cells = level.islands[number]
            x, y = level.island_centre(number)
            # tie cells are in use while they tie any input, so only gates and the flop are counted
            used = sum(1 for cell in cells if not cell.master.startswith(TIE_PREFIXES)
                       and level.state(cell, number)[0] == "used")
            distance = f"{farthest[number]:.1f}" if number in farthest else "-"
            report.write(f"{number:03d}\t{len(cells)}\t{level.design.microns(x):.3f}\t{level.design.microns(y):.3f}\t"
                         f"{counts[number]}\t{distance}\t{used}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="placed or final DEF of the level")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, repeatable")
    parser.add_argument("--level", required=True)
    parser.add_argument("--mix", required=True, help="the planned cells of one island, MASTER:COUNT,...")
    parser.add_argument("--reach", type=float, required=True, help="largest register to island distance in um")
    parser.add_argument("--share", required=True, help="spare cells as a share of the level's cells, PCT-MIN:PCT-MAX")
    parser.add_argument("--islands-min", type=int)
    parser.add_argument("--report", help="TSV of the islands")
    args = parser.parse_args()

    try:
        mix = parse_mix(args.mix)
        low, high = parse_share(args.share)
        macros = read_lefs(args.lef)
        unknown = sorted(master for master in mix if macros.get(master) is None or macros[master].width is None)
        if unknown:
            raise ReadError(f"no LEF gives the size of the planned {listed(unknown)}")
        print(f"read {args.def_path}")
        level = Level(Design(args.def_path), macros)
        nearest = nearest_islands(level) if level.islands and not level.unplaced(level.registers + level.spares()) \
            else []
        checks = [
            ("spare islands", check_islands(level, mix, args.islands_min)),
            (f"registers within {args.reach:g} um of an island", check_reach(level, args.reach, nearest)),
            ("spare share", check_share(level, low, high)),
            ("spare islands in rows", check_rows(level)),
        ]
        if args.report:
            write_report(args.report, level, nearest)
    except ReadError as error:
        print(f"{args.level} spares: {error} FAIL")
        return 1
    except OSError as error:
        print(f"{args.level} spares: cannot write {error.filename}: {error.strerror} FAIL")
        return 1

    failed = False
    for title, (problems, text) in checks:
        print(f"{args.level} {title}: {text} {verdict(problems)}")
        failed |= bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
