#!/usr/bin/env python3
"""Cells that a functional patch needs against the spare cells in reach of the logic it changes."""

import argparse
import collections
import math
import re
import sys

# the spare mix's logic kinds, by the prefix of the cell name
SPARE_KINDS = ("INV", "NAND2", "NOR2", "AOI21", "OAI21", "AO22", "XOR2")
REGISTER_PREFIXES = ("SDFH", "DFF", "ICG")
TIE_PREFIXES = ("TIELO", "TIEHI")
PLACE_ROUNDS = 8

INSTANCE = re.compile(r"^\s*\{\{(.+)\} (\S+)\}$")
CONNECTION = re.compile(r"^\s*\{\{(.+)\} (\S+) \{(.+)\}\}$")


def kind_of(master):
    if master.startswith(REGISTER_PREFIXES):
        return "register"
    if master.startswith(TIE_PREFIXES):
        return "tie"
    for kind in SPARE_KINDS:
        if re.match(rf"{kind}x", master):
            return kind
    return "other"


def read_routed(path):
    """Places in um and pins of every instance of the start, and the supply and clock nets."""
    places, masters, pins, skipped = {}, {}, collections.defaultdict(dict), set()
    with open(path) as dump:
        for line in dump:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "I":
                places[fields[1]] = (int(fields[4]) / 1000.0, int(fields[5]) / 1000.0)
                masters[fields[1]] = fields[2]
            elif fields[0] == "N" and fields[2] in ("POWER", "GROUND", "CLOCK"):
                skipped.add(fields[1])
            elif fields[0] == "P":
                pins[fields[1]][fields[2]] = fields[3]
    if not places:
        raise SystemExit(f"{path} holds no instance")
    return places, masters, pins, skipped


def read_patch(path):
    instances, connections = [], []
    section = None
    with open(path) as patch:
        for line in patch:
            if line.startswith("set "):
                section = line.split()[1]
                continue
            if section == "eco_instances" and INSTANCE.match(line):
                instances.append(INSTANCE.match(line).groups())
            elif section == "eco_connections" and CONNECTION.match(line):
                connections.append(CONNECTION.match(line).groups())
    if not instances:
        raise SystemExit(f"{path} adds no cell")
    return instances, connections


def read_spares(path):
    islands = collections.defaultdict(list)
    with open(path) as listing:
        header = None
        for line in listing:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                continue
            row = dict(zip(header, fields))
            islands[row["island"]].append(row)
    if not islands:
        raise SystemExit(f"{path} lists no spare")
    return islands


def intended_places(instances, connections, places, pins, skipped):
    """Each new cell at the mean of the cells on its nets, over a few rounds, as the ECO stage places it."""
    for name, pin, net in connections:
        pins[name][pin] = net
    members = collections.defaultdict(set)
    for name, cell_pins in pins.items():
        for net in cell_pins.values():
            if net not in skipped:
                members[net].add(name)
    new = [name for name, _ in instances]
    found = {}
    for _ in range(PLACE_ROUNDS):
        for name in new:
            points = []
            for net in pins[name].values():
                for other in members.get(net, ()):
                    if other == name:
                        continue
                    if other in found:
                        points.append(found[other])
                    elif other in places:
                        points.append(places[other])
            if points:
                found[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    return found


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--routed", required=True, help="dump of the start's final database (flow/eco/dump.tcl)")
    parser.add_argument("--patch", required=True, help="Tcl lists of the patch (flow/eco/patch.py)")
    parser.add_argument("--spares", help="spare list of the start (flow/spare_list.py); none where it has no island")
    parser.add_argument("--reach", type=float, required=True, help="um from a cell of a group to an island's centre")
    parser.add_argument("--group", action="append", required=True, metavar="NAME=REGEX",
                        help="cells of the changed logic, by instance name; repeatable")
    parser.add_argument("--out", required=True)
    options = parser.parse_args(arguments)

    places, masters, pins, skipped = read_routed(options.routed)
    instances, connections = read_patch(options.patch)
    islands = read_spares(options.spares) if options.spares else {}

    groups = {}
    for entry in options.group:
        name, _, pattern = entry.partition("=")
        members = [place for instance, place in places.items() if re.match(pattern, instance.replace("\\", ""))]
        if not members:
            raise SystemExit(f"group {name}: no instance of the start matches {pattern}")
        groups[name] = (pattern, members)

    # islands: centre, free cells by kind, distance to each group
    rows = []
    for number in sorted(islands):
        cells = islands[number]
        xs = [float(cell["x_um"]) for cell in cells]
        ys = [float(cell["y_um"]) for cell in cells]
        centre = (sum(xs) / len(xs), sum(ys) / len(ys))
        free = collections.Counter(kind_of(cell["master"]) for cell in cells if cell["state"] == "free")
        used = sum(1 for cell in cells if cell["state"] != "free" and kind_of(cell["master"]) != "tie")
        reach = {name: min(math.hypot(x - centre[0], y - centre[1]) for x, y in members)
                 for name, (_, members) in groups.items()}
        rows.append((number, centre, free, used, reach))
    in_reach = [row for row in rows if min(row[4].values()) <= options.reach]

    # the change
    needed = collections.Counter(kind_of(master) for _, master in instances)
    other_masters = collections.Counter(master for _, master in instances if kind_of(master) == "other")
    logic_needed = sum(count for kind, count in needed.items() if kind not in ("register", "tie"))
    available = collections.Counter()
    for row in in_reach:
        available.update(row[2])
    logic_available = sum(count for kind, count in available.items() if kind in SPARE_KINDS)
    logic_all = sum(count for row in rows for kind, count in row[2].items() if kind in SPARE_KINDS)
    registers_all = sum(row[2]["register"] for row in rows)

    found = intended_places(instances, connections, places, pins, skipped)
    free_flops = [(row[0], row[1]) for row in rows if row[2]["register"]]

    lines = [f"# written by flow/evicted/spare_count.py from {options.patch} and {options.spares or 'no spare list'}",
             f"{options.level}: the change against the spare islands of its start", ""]
    lines.append("Cells of the change (the patch of the fixed netlist against the start's final database)")
    lines.append(f"  registers {needed['register']}")
    lines.append(f"  logic cells {logic_needed}, of which {sum(other_masters.values())} of kinds that the spare mix lacks")
    lines.append(f"  tie cells {needed['tie']}")
    for kind in SPARE_KINDS:
        if needed[kind]:
            lines.append(f"    {kind} {needed[kind]}")
    for master, count in sorted(other_masters.items()):
        lines.append(f"    {master} {count}")
    lines.append("")
    lines.append(f"Reach: an island counts when its centre lies within {options.reach:.1f} um of a cell of one group")
    for name, (pattern, members) in groups.items():
        lines.append(f"  {name}: {len(members)} cells matching {pattern}")
    lines.append("")
    if not rows:
        lines.append("The start holds no spare island.")
    lines.append("island  x_um    y_um    free flop  free logic  used  " + "  ".join(f"{name:>8}" for name in groups) + "  in reach")
    for number, centre, free, used, reach in rows:
        logic = sum(count for kind, count in free.items() if kind in SPARE_KINDS)
        lines.append(f"{number:>6}  {centre[0]:6.1f}  {centre[1]:6.1f}  {free['register']:>9}  {logic:>10}  {used:>4}  "
                     + "  ".join(f"{reach[name]:8.1f}" for name in groups)
                     + f"  {'yes' if min(reach.values()) <= options.reach else 'no'}")
    lines.append("")
    lines.append(f"Spares in reach: {len(in_reach)} of {len(rows)} islands, {available['register']} flops and "
                 f"{logic_available} logic gates ({', '.join(f'{kind} {available[kind]}' for kind in SPARE_KINDS)})")
    lines.append(f"Spares in the whole level: {registers_all} flops and {logic_all} logic gates")
    lines.append("")
    # each new register takes its own free spare flop, the nearest pairs first
    lines.append("New registers at the place the ECO stage would give them, each on a free spare flop of its own")
    registers = [name for name, master in instances if kind_of(master) == "register"]
    unplaced = [name for name in registers if name not in found]
    if unplaced:
        raise SystemExit(f"no cell of the start shares a net with {unplaced[0]}")
    pairs = sorted((math.hypot(centre[0] - found[name][0], centre[1] - found[name][1]), name, number)
                   for name in registers for number, centre in free_flops)
    taken, assigned = set(), {}
    for distance, name, number in pairs:
        if name not in assigned and number not in taken:
            assigned[name] = (number, distance)
            taken.add(number)
    for name in registers:
        place = found[name]
        island = assigned.get(name)
        where = f"island {island[0]} at {island[1]:.1f} um" if island else "no free spare flop left"
        lines.append(f"  {name.replace(chr(92), '')}  at {place[0]:.1f} {place[1]:.1f}  {where}")
    if assigned:
        lines.append(f"  farthest: {max(distance for _, distance in assigned.values()):.1f} um")

    # the most registers that can each have a spare flop of their own within reach of their place
    near = {name: [number for number, centre in free_flops
                   if math.hypot(centre[0] - found[name][0], centre[1] - found[name][1]) <= options.reach]
            for name in registers}
    owner = {}

    def augment(name, seen):
        for number in near[name]:
            if number in seen:
                continue
            seen.add(number)
            if number not in owner or augment(owner[number], seen):
                owner[number] = name
                return True
        return False

    matched = sum(1 for name in registers if augment(name, set()))
    lines.append(f"  {matched} of {len(registers)} can each have a spare flop of their own within {options.reach:.1f} um")
    lines.append("")

    flops_fit = matched == len(registers) and needed["register"] <= available["register"]
    # each logic cell of the patch takes one spare gate at the least, and a cell of a kind that the mix lacks
    # takes several
    logic_fits = logic_needed <= logic_available
    lines.append(f"Registers: {needed['register']} needed, {available['register']} spare flops in reach of the groups, "
                 f"{matched} within reach of the registers' own places: {'fit' if flops_fit else 'do not fit'}")
    lines.append(f"Logic: {logic_needed} cells needed, each at least one spare gate, {logic_available} spare gates in reach: "
                 f"{'fit' if logic_fits else 'do not fit'}")
    verdict = "fits" if flops_fit and logic_fits else "does not fit"
    lines.append(f"{options.level}: the change {verdict} the spares in reach")
    with open(options.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(lines[-1])
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
