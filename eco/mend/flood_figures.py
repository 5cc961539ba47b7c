#!/usr/bin/env python3
"""Tables of the one-slice flood figures that the derivative's bench prints, from its logs.

compare: the flood at the reset crowd level on the mended RTL against the derivative's RTL, draw by draw. It
fails unless both runs ended in a verdict with every draw's figures, the derivative's run passed, and each of the
mended RTL's draws takes a descriptor no slower than the derivative's on the same keys and within the limit.

study: one row a turn rule, from the saturated single-slice run's and the reset-level flood's logs in
FOLDER/RULE/single_slice.log and FOLDER/RULE/slice_reset_flood.log. It fails on a log without its figures, and
otherwise reports; the rows are the record of the study.
"""

import argparse
import re
import sys
from pathlib import Path

FIGURE = re.compile(r"^FIGURE (\S+) (\S+)$")
RESET_DESCRIPTOR = re.compile(r"^slice_reset_flood_descriptor_interval_seed_(\d+)$")
RESET_VICTIM = re.compile(r"^slice_reset_flood_victim_interval_seed_(\d+)$")


def figures(log):
    values = {}
    if not log.is_file():
        return None, values
    lines = log.read_text(errors="replace").splitlines()
    verdict = lines[-1].strip() if lines else ""
    for line in lines:
        match = FIGURE.match(line.strip())
        if match:
            values[match.group(1)] = float(match.group(2))
    return verdict, values


def reset_draws(values):
    draws = {}
    for name, value in values.items():
        for pattern, field in ((RESET_DESCRIPTOR, "descriptor"), (RESET_VICTIM, "victim")):
            match = pattern.match(name)
            if match:
                draws.setdefault(int(match.group(1)), {})[field] = value
    return draws


def compare(arguments):
    failed = []
    mended_verdict, mended = figures(arguments.mended)
    released_verdict, released = figures(arguments.released)
    mended_draws = reset_draws(mended)
    released_draws = reset_draws(released)
    if released_verdict != "BENCH PASS":
        failed.append(f"the derivative's run ended in {released_verdict or 'no verdict'!r}")
    if mended_verdict not in ("BENCH PASS", "BENCH FAIL"):
        failed.append(f"the mended run ended in {mended_verdict or 'no verdict'!r}")
    seeds = sorted(set(mended_draws) | set(released_draws))
    if len(seeds) != arguments.draws:
        failed.append(f"{len(seeds)} draws found, {arguments.draws} planned")
    print(f"{'seed':>5} {'derivative':>11} {'mended':>8}   cycles per descriptor (victim record)")
    for seed in seeds:
        base = released_draws.get(seed, {})
        mend = mended_draws.get(seed, {})
        if "descriptor" not in base or "descriptor" not in mend or "victim" not in base or "victim" not in mend:
            failed.append(f"seed {seed}: figures missing")
            continue
        print(f"{seed:>5} {base['descriptor']:>5.2f} ({base['victim']:5.2f}) "
              f"{mend['descriptor']:>5.2f} ({mend['victim']:5.2f})")
        if mend["descriptor"] > base["descriptor"]:
            failed.append(f"seed {seed}: {mend['descriptor']:.2f} cycles a descriptor, slower than the "
                          f"derivative's {base['descriptor']:.2f}")
        if mend["descriptor"] > arguments.limit:
            failed.append(f"seed {seed}: {mend['descriptor']:.2f} cycles a descriptor, above {arguments.limit:.2f}")
    for line in failed:
        print(f"bench-deep-mend-reset-flood: {line}")
    print(f"bench-deep-mend-reset-flood: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


def study(arguments):
    failed = False
    print(f"# written by make VARIANT=deep_mend deep-mend-turn-rules (eco/mend/turn_rules.py and "
          f"eco/mend/flood_figures.py)")
    print("# saturated single-slice run: cycles per victim record in its flood window (limit 15.29);")
    print("# flood at the reset crowd level: cycles per descriptor of each draw, and its worst victim interval")
    print(f"{'rule':<14} {'single-slice victim':>20}   reset-level flood, descriptor by draw (worst victim)")
    for rule in arguments.rules:
        _, single = figures(arguments.folder / rule / "single_slice.log")
        _, flood = figures(arguments.folder / rule / "slice_reset_flood.log")
        draws = reset_draws(flood)
        victim = single.get("single_slice_victim_interval")
        if victim is None or len(draws) != arguments.draws or any(len(draw) != 2 for draw in draws.values()):
            print(f"{rule:<14} figures missing in {arguments.folder / rule}")
            failed = True
            continue
        descriptors = " ".join(f"{draws[seed]['descriptor']:.2f}" for seed in sorted(draws))
        worst = max(draw["victim"] for draw in draws.values())
        print(f"{rule:<14} {victim:>20.2f}   {descriptors} ({worst:.2f})")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("compare")
    one.add_argument("--mended", type=Path, required=True)
    one.add_argument("--released", type=Path, required=True)
    one.add_argument("--draws", type=int, required=True)
    one.add_argument("--limit", type=float, required=True)
    many = commands.add_parser("study")
    many.add_argument("--folder", type=Path, required=True)
    many.add_argument("--draws", type=int, required=True)
    many.add_argument("rules", nargs="+")
    arguments = parser.parse_args()
    return compare(arguments) if arguments.command == "compare" else study(arguments)


if __name__ == "__main__":
    sys.exit(main())
