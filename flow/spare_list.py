#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "checks"))
from spares import REGISTER_PREFIXES, Design, Level, ReadError, listed, plain, read_lefs  # noqa: E402

KINDS = (
    ("INV", "inverter"),
    ("NAND2", "nand2"),
    ("NOR2", "nor2"),
    ("AOI21", "aoi21"),
    ("OAI21", "oai21"),
    ("AO22", "mux"),
    ("XOR2", "xor2"),
    ("TIELO", "tie low"),
    ("TIEHI", "tie high"),
)


def kind_of(master):
    if master.startswith(REGISTER_PREFIXES):
        return "flop"
    for prefix, kind in KINDS:
        if master.startswith(prefix + "x"):
            return kind
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the level")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, repeatable")
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True, help="TSV of the spare cells")
    args = parser.parse_args()

    try:
        level = Level(Design(args.def_path), read_lefs(args.lef))
        spares = level.spares()
        if not spares:
            raise ReadError(f"{args.def_path} holds no spare cell (spare_iNNN_MM)")
        unknown = sorted({cell.master for cell in spares if kind_of(cell.master) is None})
        if unknown:
            raise ReadError(f"spare cells of no known kind: {listed(unknown)}")
        unplaced = level.unplaced(spares)
        if unplaced:
            raise ReadError(f"{len(unplaced)} spare cells are not placed ({unplaced[0].name})")
        rows = []
        for number in sorted(level.islands):
            for cell in level.islands[number]:
                state, nets = level.state(cell, number)
                pins = " ".join(f"{pin}={plain(net) if net else '-'}" for pin, net in nets.items())
                rows.append((f"{number:03d}", cell.name, cell.master, kind_of(cell.master),
                             f"{level.design.microns(cell.x):.3f}", f"{level.design.microns(cell.y):.3f}",
                             cell.orient, state, pins if state == "used" else "-"))
        with open(args.out, "w") as out:
            out.write(f"# {args.level} spare cells, written by flow/spare_list.py from {args.def_path}\n")
            out.write("island\tinstance\tmaster\tkind\tx_um\ty_um\torientation\tstate\tnets\n")
            for row in rows:
                out.write("\t".join(row) + "\n")
    except ReadError as error:
        print(f"{args.level} spare list: {error}", file=sys.stderr)
        return 1
    except OSError as error:
        print(f"{args.level} spare list: cannot write {error.filename}: {error.strerror}", file=sys.stderr)
        return 1

    used = sum(1 for row in rows if row[7] == "used")
    print(f"{args.level} spare list: {len(rows)} cells in {len(level.islands)} islands, {used} used, "
          f"written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
