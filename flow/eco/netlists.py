"""Cell functions from Liberty, connectivity dumps of a database or netlist, and bit-parallel simulation of
their logic between registers, memories and ports."""

import gzip
import hashlib
import re
from collections import defaultdict

TOKEN = re.compile(r"\s*(!|'|\*|&|\+|\||\^|\(|\)|[A-Za-z_][A-Za-z0-9_]*|[01])")


def open_text(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False

    @property
    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def read_liberty(paths):
    """Pin directions and output functions of every cell. Flops, latches and clock gates are marked
    sequential, and a bus counts as one pin of its name."""
    cells = {}
    for path in paths:
        depth = 0
        cell = None
        pin = None
        pin_depth = 0
        with open_text(path) as text:
            for line in text:
                stripped = line.strip()
                group = re.match(r"(\w+)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{", stripped)
                if group:
                    kind, name = group.groups()
                    if kind == "cell" and depth == 1:
                        cell = Cell(name.strip())
                        cells[cell.name] = cell
                    elif kind in ("pin", "bus") and cell is not None and pin is None:
                        pin = name.strip()
                        pin_depth = depth + 1
                    elif kind in ("ff", "latch", "statetable") and cell is not None:
                        cell.sequential = True
                elif cell is not None and stripped.startswith("clock_gating_integrated_cell"):
                    cell.sequential = True
                elif pin is not None and depth == pin_depth:
                    attribute = re.match(r"(direction|function)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
                    if attribute:
                        key, value = attribute.groups()
                        if key == "direction":
                            cell.directions[pin] = value.strip()
                        else:
                            cell.functions[pin] = value.strip()
                depth += line.count("{") - line.count("}")
                if pin is not None and depth < pin_depth:
                    pin = None
                if depth <= 1:
                    cell = None
    return cells


def compile_function(text):
    """A Liberty function as Python source over pin names, with ~ for negation."""
    tokens = TOKEN.findall(text)
    out = []
    previous_operand = False
    for token in tokens:
        operand = token not in ("!", "'", "*", "&", "+", "|", "^", "(", ")")
        if (operand or token in ("(", "!")) and previous_operand:
            out.append("&")
        if token == "!":
            out.append("~")
        elif token == "'":
            # a postfix negation applies to the operand or group just written
            last = out.pop()
            if last == ")":
                depth = 1
                position = len(out) - 1
                while depth:
                    depth += {")": 1, "(": -1}.get(out[position], 0)
                    position -= 1
                out.insert(position + 1, "~")
                out.append(")")
            else:
                out.append(f"~{last}")
            previous_operand = True
            continue
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "^":
            out.append("^")
        elif token == "1":
            out.append("ONE")
        elif token == "0":
            out.append("0")
        elif operand:
            out.append(f"v[{token!r}]")
        else:
            out.append(token)
        previous_operand = operand or token == ")"
    return " ".join(out)


class Design:
    """One dump: ports, instances and the nets on their pins."""

    def __init__(self, path):
        self.ports = {}
        self.net_types = {}
        self.instances = {}
        self.pins = defaultdict(dict)
        self.drivers = {}
        self.loads = defaultdict(list)
        with open(path) as text:
            for line in text:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "B":
                    self.ports[fields[1]] = (fields[2], fields[3])
                    if fields[2] != "-":
                        if fields[3] == "INPUT":
                            self.drivers[fields[2]] = ("port", fields[1])
                        else:
                            self.loads[fields[2]].append(("port", fields[1]))
                elif fields[0] == "N":
                    self.net_types[fields[1]] = fields[2]
                elif fields[0] == "I":
                    self.instances[fields[1]] = {"master": fields[2], "status": fields[3],
                                                 "x": int(fields[4]), "y": int(fields[5]), "orient": fields[6]}
                elif fields[0] == "P":
                    instance, pin, net, direction = fields[1:5]
                    self.pins[instance][pin] = net
                    if direction == "OUTPUT":
                        self.drivers[net] = (instance, pin)
                    else:
                        self.loads[net].append((instance, pin))

    def master(self, instance):
        return self.instances[instance]["master"]


def holds_state(cell):
    """A register, clock gate or memory, whose outputs do not follow its inputs within the cycle; a master
    without Liberty counts as a memory."""
    if cell is None or cell.sequential:
        return True
    return any(pin not in cell.functions for pin in cell.outputs)


def register_name(instance):
    """A register's name without the cell-type suffix that synthesis appends."""
    return instance.split("$", 1)[0]


class Simulator:
    """Values of every net for random values of the registers, memory outputs and input ports, which are
    drawn from their names, so that two designs with the same registers see the same stimulus."""

    def __init__(self, cells, width, seed, constants):
        self.cells = cells
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.constants = constants
        self.compiled = {}

    def _words(self, key, count):
        digest = hashlib.sha256(f"{self.seed}:{key}".encode()).digest()
        words = []
        for _ in range(count):
            value = 0
            while value.bit_length() < self.width + 64:
                digest = hashlib.sha256(digest).digest()
                value = (value << 256) | int.from_bytes(digest, "big")
            words.append(value & self.mask)
        return words

    def draw(self, key):
        """Random bits whose density differs between eighths of the patterns, from 1/64 to 63/64, so that
        comparisons of wide fields find them equal in the sparse and dense eighths."""
        a, b, c, d, e, f = self._words(key, 6)
        sparse = a & b & c & d & e & f
        dense = a | b | c | d | e | f
        densities = [a, a & b, a & b & c & d, sparse, a | b, a | b | c | d, dense, b]
        value = 0
        share = self.width // len(densities)
        for number, word in enumerate(densities):
            low = number * share
            high = self.width if number == len(densities) - 1 else low + share
            value |= word & (((1 << (high - low)) - 1) << low)
        return value

    def function(self, cell, pin):
        key = (cell.name, pin)
        if key not in self.compiled:
            self.compiled[key] = compile(compile_function(cell.functions[pin]), key[0], "eval")
        return self.compiled[key]

    def boundary(self, design, instance):
        """Values of a sequential or macro instance's outputs, or None for combinational logic."""
        cell = self.cells.get(design.master(instance))
        outputs = {pin: net for pin, net in design.pins[instance].items() if design.drivers.get(net) == (instance, pin)}
        if not holds_state(cell):
            return None
        values = {}
        for pin, net in outputs.items():
            if cell is not None and pin in ("QN", "Q"):
                state = self.draw("register:" + register_name(instance))
                values[net] = state ^ self.mask if pin == "QN" else state
            else:
                values[net] = self.draw(f"output:{instance}/{pin}")
        return values

    def run(self, design):
        values = {}
        for port, (net, direction) in design.ports.items():
            if direction == "INPUT" and net != "-":
                values[net] = self.mask if self.constants.get(port) == 1 else \
                    0 if port in self.constants else self.draw("port:" + port)
        pending = {}
        waiting = defaultdict(list)
        ready = []
        for instance in design.instances:
            boundary = self.boundary(design, instance)
            if boundary is not None:
                values.update(boundary)
                continue
            cell = self.cells[design.master(instance)]
            if not cell.functions:
                continue
            inputs = [design.pins[instance].get(pin) for pin in cell.inputs]
            missing = {net for net in inputs if net is not None and net not in values}
            pending[instance] = missing
            for net in missing:
                waiting[net].append(instance)
        ready = [instance for instance, missing in pending.items() if not missing]
        for instance, missing in list(pending.items()):
            for net in list(missing):
                if net in values:
                    missing.discard(net)
            if not missing and instance not in ready:
                ready.append(instance)
        done = set()
        while ready:
            instance = ready.pop()
            if instance in done:
                continue
            done.add(instance)
            cell = self.cells[design.master(instance)]
            pins = design.pins[instance]
            inputs = {pin: values.get(pins.get(pin), 0) for pin in cell.inputs}
            for pin in cell.outputs:
                net = pins.get(pin)
                if net is None or pin not in cell.functions:
                    continue
                value = eval(self.function(cell, pin), {"ONE": self.mask}, {"v": inputs}) & self.mask
                values[net] = value
                for follower in waiting.get(net, []):
                    pending[follower].discard(net)
                    if not pending[follower]:
                        ready.append(follower)
        unsolved = [instance for instance, missing in pending.items() if instance not in done]
        return values, unsolved
