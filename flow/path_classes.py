"""Sorts the endpoints that miss setup into the classes that the speed grade's plan treats one by one, and prints
the worst slack and the count of each class.

Inputs are the sign-off command's endpoint tables (timing/MODE/CORNER/sta.tsv of a run, rows 'slack max setup')
of a level, or the flat timing script's endpoint list (slack in ps, start, end). A row that neither form
matches stops the script.
"""

import argparse
import re
import sys

CLASSES = [
    ("counter", "statistics counter increment"),
    ("crossing", "crossings between partitions and the top's logic"),
    ("port", "port paths against their budget"),
    ("memory", "memory read and write paths and the heap step"),
    ("other", "other internal logic"),
]

MEMORY = re.compile(r"(^|[./])u_(ram|regfile)/")
PARTITION = re.compile(r"^(u_slice\d|u_granule)/")


def read_signoff(path, below):
    """(slack in ps, start, end) of every endpoint under the given setup slack in a sign-off endpoint table."""
    rows = []
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1:3] != ["max", "setup"]:
                continue
            if len(fields) != 7:
                raise SystemExit(f"{path}: unexpected slack row {line.strip()!r}")
            slack = float(fields[4]) * 1000.0
            if slack < below:
                rows.append((slack, fields[6], fields[5]))
    return rows


def read_flat(path, below):
    rows = []
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise SystemExit(f"{path}: unexpected row {line.strip()!r}")
            slack = float(fields[0])
            if slack < below:
                rows.append((slack, fields[1], fields[2]))
    return rows


def owner(name):
    """The partition instance that holds a pin or register of the flat design, or 'top'."""
    match = PARTITION.match(name)
    return match.group(1) if match else "top"


def classify(start, end, flat):
    if "/" not in start or "/" not in end:
        return "port"
    if flat and owner(start) != owner(end):
        return "crossing"
    if not flat and (PARTITION.match(start) or PARTITION.match(end)):
        return "crossing"
    if "gen_counter" in start and "gen_counter" in end:
        return "counter"
    if MEMORY.search(start) or MEMORY.search(end) or "u_heap." in start or "u_heap." in end:
        return "memory"
    return "other"


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--label", required=True, help="name of the run in the table")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--signoff", help="a sign-off endpoint table")
    source.add_argument("--flat", help="the flat timing script's endpoint list")
    parser.add_argument("--examples", type=int, default=1, help="worst paths printed for each class")
    parser.add_argument("--below", type=float, default=0.0, help="endpoints under this setup slack in ps")
    options = parser.parse_args(arguments)

    flat = options.flat is not None
    rows = read_flat(options.flat, options.below) if flat else read_signoff(options.signoff, options.below)
    classes = {key: [] for key, _ in CLASSES}
    for slack, start, end in rows:
        classes[classify(start, end, flat)].append((slack, start, end))

    limit = "miss setup" if options.below == 0 else f"have under {options.below:g} ps of setup slack"
    print(f"{options.label}: {len(rows)} endpoints {limit}")
    for key, title in CLASSES:
        if flat and key == "port":
            title = "the top's port paths, which the flat check leaves to the top's own run"
        found = sorted(classes[key])
        if not found:
            print(f"  {key:9s} 0 endpoints ({title})")
            continue
        total = sum(slack for slack, _, _ in found)
        print(f"  {key:9s} {len(found)} endpoints, worst {found[0][0]:.1f} ps, total {total / 1000.0:.2f} ns ({title})")
        for slack, start, end in found[:options.examples]:
            print(f"            {slack:.1f} ps from {start} to {end}")


if __name__ == "__main__":
    main(sys.argv[1:])
