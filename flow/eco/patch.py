"""Functional patch of a routed database from a resynthesized netlist.

Both designs are simulated on the same random values of their registers, memory outputs and input ports.
A register, clock gate, memory input or output port whose input differs between them is a changed point.
The new netlist's logic in front of each changed point is copied into the database, down to nets whose
values the database already has, and registers that the database lacks are added. The result is written as
Tcl lists for the ECO stage, with a report.
"""

import argparse
import sys
from collections import Counter, defaultdict

from netlists import Design, Simulator, holds_state, read_liberty, register_name

# scan flops stand in for the plain flops of synthesis, as the flow's scan stage swaps them
SCAN_FLOP = {f"DFFHQNx{drive}_ASAP7_75t_R": f"SDFHx{drive}_ASAP7_75t_R" for drive in (1, 2, 3)}
SCAN_PINS = ("SE", "SI")
CLOCK_PINS = ("CLK", "clk")
TIE = {0: "TIELOx1_ASAP7_75t_R", 1: "TIEHIx1_ASAP7_75t_R"}
TIE_PIN = {0: "L", 1: "H"}
INVERTER = "INVx1_ASAP7_75t_R"


def tcl_word(text):
    return "{" + text + "}"


class Patch:
    def __init__(self, cells, routed, synthesized, routed_values, new_values, mask, prefix, forced=()):
        self.cells = cells
        self.routed = routed
        self.new = synthesized
        self.routed_values = routed_values
        self.new_values = new_values
        self.mask = mask
        self.prefix = prefix
        self.routed_by_register = {register_name(name): name for name in routed.instances}
        self.instances = []
        self.nets = []
        self.connections = []
        self.released = set()
        self.flops = []
        self.clock_gates = []
        self.copied = {}
        self.counter = Counter()
        self.reuse = self._reuse_map()
        self.ties = {}
        self.changed = []
        self.added = set()
        self.forced = set(forced)

    def _name(self, kind):
        self.counter[kind] += 1
        return f"{self.prefix}_{kind}_{self.counter[kind]}"

    def _reuse_map(self):
        """Routed nets by value, driven by logic, a register or a port; clock nets and constants are left out."""
        found = {}
        for net, driver in self.routed.drivers.items():
            if self.routed.net_types.get(net) == "CLOCK" or net not in self.routed_values:
                continue
            value = self.routed_values[net]
            if value in (0, self.mask):
                continue
            if driver[0] != "port" and self.routed.master(driver[0]).startswith("BUF"):
                # a buffer's input carries the same value, and is preferred
                found.setdefault(value, net)
                continue
            found[value] = net
        return found

    def new_register(self, instance):
        return self.routed_by_register.get(register_name(instance))

    def net(self, new_net):
        """The routed net that carries the value of new_net, copying logic where none does."""
        if new_net in self.copied:
            return self.copied[new_net]
        driver = self.new.drivers.get(new_net)
        if driver is None:
            raise SystemExit(f"net {new_net} of the new netlist has no driver")
        if driver[0] == "port":
            routed_net = self.routed.ports[driver[1]][0]
        else:
            instance, pin = driver
            cell = self.cells.get(self.new.master(instance))
            routed_instance = self.new_register(instance)
            if holds_state(cell):
                if routed_instance is None:
                    self.add_register(instance)
                    return self.copied[new_net]
                routed_net = self.routed.pins[routed_instance].get(pin)
                if routed_net is None:
                    raise SystemExit(f"{routed_instance}/{pin} has no net in the database")
            else:
                routed_net = self._from_logic(new_net, instance)
        self.copied[new_net] = routed_net
        return routed_net

    def _new_net(self):
        name = self._name("net")
        self.nets.append(name)
        return name

    def _tie(self, value):
        if value not in self.ties:
            instance = self._name("tie")
            net = self._new_net()
            self.instances.append((instance, TIE[value]))
            self.connections.append((instance, TIE_PIN[value], net))
            self.ties[value] = net
        return self.ties[value]

    def _from_logic(self, new_net, instance):
        value = self.new_values.get(new_net)
        if value in (0, self.mask):
            return self._tie(1 if value else 0)
        if value in self.reuse:
            return self.reuse[value]
        inverse = None if value is None else value ^ self.mask
        if inverse in self.reuse:
            copy = self._name("inv")
            net = self._new_net()
            self.instances.append((copy, INVERTER))
            self.connections.append((copy, "A", self.reuse[inverse]))
            self.connections.append((copy, "Y", net))
            return net
        cell = self.cells[self.new.master(instance)]
        copy = self._name("cell")
        self.instances.append((copy, cell.name))
        outputs = {}
        for pin in cell.outputs:
            source = self.new.pins[instance].get(pin)
            if source is None:
                continue
            net = self._new_net()
            outputs[pin] = net
            self.copied[source] = net
            self.connections.append((copy, pin, net))
        for pin in cell.inputs:
            source = self.new.pins[instance].get(pin)
            if source is not None:
                self.connections.append((copy, pin, self.net(source)))
        return self.copied[new_net]

    def add_register(self, instance):
        """A register or clock gate of the new netlist that the database lacks, under its own name."""
        master = self.new.master(instance)
        routed_master = SCAN_FLOP.get(master, master)
        self.instances.append((instance, routed_master))
        self.added.add(instance)
        self.routed_by_register[register_name(instance)] = instance
        outputs = {pin: net for pin, net in self.new.pins[instance].items() if self.new.drivers.get(net) == (instance, pin)}
        for pin, new_net in outputs.items():
            self.copied[new_net] = self._new_net()
            self.connections.append((instance, pin, self.copied[new_net]))
        for pin, new_net in self.new.pins[instance].items():
            if pin in outputs:
                continue
            if pin in CLOCK_PINS:
                clock_driver = self.new.drivers.get(new_net)
                source = "clk" if clock_driver[0] == "port" else clock_driver[0]
                if routed_master.startswith("ICG"):
                    self.clock_gates.append((instance, source))
                else:
                    self.flops.append((instance, source))
            elif pin in SCAN_PINS:
                continue
            else:
                self.connections.append((instance, pin, self.net(new_net)))
        self.changed.append(("added", instance, routed_master))

    def compare_points(self):
        """(instance or port, pin) of every input of a register, clock gate or memory, and every output port."""
        points = []
        for instance in self.new.instances:
            if not holds_state(self.cells.get(self.new.master(instance))):
                continue
            for pin, net in self.new.pins[instance].items():
                if pin in CLOCK_PINS or pin in SCAN_PINS:
                    continue
                if self.new.drivers.get(net) == (instance, pin):
                    continue
                points.append((instance, pin, net))
        for port, (net, direction) in self.new.ports.items():
            if direction == "OUTPUT" and not port.startswith("scan_out"):
                points.append(("port", port, net))
        return points

    def build(self):
        for instance, pin, new_net in self.compare_points():
            if instance == "port":
                routed_net = self.routed.ports[pin][0]
                if self.routed_values.get(routed_net) != self.new_values.get(new_net):
                    raise SystemExit(f"output port {pin} changes, which this patch does not rewire")
                continue
            routed_instance = self.new_register(instance)
            if routed_instance is None:
                self.add_register(instance)
                continue
            if routed_instance in self.added:
                continue
            routed_net = self.routed.pins[routed_instance].get(pin)
            if routed_net is not None and self.routed_values.get(routed_net) == self.new_values.get(new_net) \
                    and f"{routed_instance}/{pin}" not in self.forced:
                continue
            target = self.net(new_net)
            if target != routed_net:
                self.connections.append((routed_instance, pin, target))
                if routed_net is not None:
                    self.released.add(routed_net)
                self.changed.append(("rewired", f"{routed_instance}/{pin}", target))
        kept = {register_name(name) for name in self.new.instances}
        for name in self.routed.instances:
            cell = self.cells.get(self.routed.master(name))
            if cell is not None and cell.sequential and register_name(name) not in kept:
                self.changed.append(("unmatched", name, self.routed.master(name)))

    def apply(self):
        """The routed design with the patch applied, to be simulated again."""
        design = self.routed
        for name, master in self.instances:
            design.instances[name] = {"master": master, "status": "NONE", "x": 0, "y": 0, "orient": "R0"}
        for instance, pin, net in self.connections:
            old = design.pins[instance].get(pin)
            if old is not None:
                design.loads[old] = [load for load in design.loads[old] if load != (instance, pin)]
            design.pins[instance][pin] = net
            if self.cells[design.master(instance)].directions.get(pin) == "output":
                design.drivers[net] = (instance, pin)
            else:
                design.loads[net].append((instance, pin))
        return design

    def unmatched_points(self, patched_values):
        """Changed points whose patched value still differs from the new netlist's."""
        failed = []
        for instance, pin, new_net in self.compare_points():
            routed_instance = self.new_register(instance) if instance != "port" else None
            net = self.routed.ports[pin][0] if instance == "port" else self.routed.pins[routed_instance].get(pin)
            if patched_values.get(net) != self.new_values.get(new_net):
                failed.append(f"{routed_instance or 'port'}/{pin}")
        return failed

    def write(self, path):
        with open(path, "w") as out:
            out.write("set eco_instances {\n")
            for name, master in self.instances:
                out.write(f"  {{{tcl_word(name)} {master}}}\n")
            out.write("}\nset eco_nets {\n")
            for name in self.nets:
                out.write(f"  {tcl_word(name)}\n")
            out.write("}\nset eco_connections {\n")
            for instance, pin, net in self.connections:
                out.write(f"  {{{tcl_word(instance)} {pin} {tcl_word(net)}}}\n")
            out.write("}\nset eco_released {\n")
            for net in sorted(self.released):
                out.write(f"  {tcl_word(net)}\n")
            out.write("}\nset eco_flops {\n")
            for instance, source in self.flops:
                out.write(f"  {{{tcl_word(instance)} {tcl_word(source)}}}\n")
            out.write("}\nset eco_clock_gates {\n")
            for instance, source in self.clock_gates:
                out.write(f"  {{{tcl_word(instance)} {tcl_word(source)}}}\n")
            out.write("}\n")


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="dump of the routed database")
    parser.add_argument("--new", required=True, help="dump of the new synthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", required=True, help="Tcl lists for the ECO stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--width", type=int, default=16384, help="random patterns")
    parser.add_argument("--prefix", default="eco")
    options = parser.parse_args(arguments)

    cells = read_liberty(options.liberty)
    routed = Design(options.routed)
    synthesized = Design(options.new)
    simulator = Simulator(cells, options.width, 1, {"scan_en": 0})
    routed_values, routed_open = simulator.run(routed)
    new_values, new_open = simulator.run(synthesized)
    if routed_open or new_open:
        raise SystemExit(f"logic loops or undriven inputs: {routed_open[:5]} {new_open[:5]}")

    # the patched design is simulated on fresh patterns and must agree with the new netlist everywhere. A
    # point that differs only there is taken as changed, and the patch is built again.
    forced = set()
    for round_number in range(1, 6):
        patch = Patch(cells, Design(options.routed), synthesized, routed_values, new_values, simulator.mask,
                      options.prefix, forced)
        patch.build()
        check = Simulator(cells, options.width, 100 + round_number, {"scan_en": 0})
        expected, _ = check.run(synthesized)
        patch.new_values = expected
        patched_values, patched_open = check.run(patch.apply())
        failed = patch.unmatched_points(patched_values)
        if patched_open:
            raise SystemExit(f"the patched design has loops or undriven inputs: {patched_open[:5]}")
        if not failed:
            break
        print(f"round {round_number}: {len(failed)} points differ on fresh patterns: {' '.join(failed[:6])}")
        if set(failed) <= forced:
            raise SystemExit("the patch differs from the new netlist at points that it rebuilt")
        forced |= set(failed)
    else:
        raise SystemExit("the patch still differs from the new netlist after five rounds")
    patch.new_values = new_values
    patch.write(options.patch)

    masters = Counter(master for _, master in patch.instances)
    with open(options.report, "w") as report:
        report.write(f"compare points: {len(patch.compare_points())}\n")
        report.write(f"changed points: {sum(1 for kind, *_ in patch.changed if kind == 'rewired')} rewired, "
                     f"{sum(1 for kind, *_ in patch.changed if kind == 'added')} registers and clock gates added\n")
        report.write(f"cells added: {len(patch.instances)}, nets added: {len(patch.nets)}, "
                     f"nets released: {len(patch.released)}\n")
        for master, count in sorted(masters.items()):
            report.write(f"  {master} {count}\n")
        for entry in patch.changed:
            report.write("  ".join(entry) + "\n")
    with open(options.report) as report:
        print(report.read().split("\n  ")[0].strip())
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
