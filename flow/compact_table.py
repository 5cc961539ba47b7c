#!/usr/bin/env python3
"""Two builds of the block, level by level, from both builds' whole sign-off runs and the files their flows and
own checks wrote: release 1.3's compact outline against release 1.2's base, and release 1.4's deep-context
derivative against release 1.3.

For each build the script reads each level's sign-off report (report.json) and final DEF (for its spare
islands), each partition's floorplan log, the granule manager's hold table at FF, the top's outline summary and
bump sites, the congestion session's log and summary, and the own checks' flat-timing logs. With --macros it
also counts each partition's memories in its final DEF, and with --conflict-rate it reads the index-conflict
refusal rate from the top's workload run of the bench. A missing file, figure or line stops the script."""

import argparse
import json
import os
import re
import sys

LEVELS = ("context_slice", "granule_manager", "sabarmati_ree")
TOP = "sabarmati_ree"


def need(condition, message):
    if not condition:
        raise SystemExit(message)


def read_text(path):
    need(os.path.isfile(path), f"no file {path}")
    with open(path) as text:
        return text.read()


def search(pattern, text, path, group=1):
    match = re.search(pattern, text, re.MULTILINE)
    need(match, f"{path}: no line matches {pattern}")
    return match.group(group)


def report(build, level):
    path = os.path.join(build, "signoff", level, "report.json")
    data = json.loads(read_text(path))

    def figure(check, name):
        try:
            return data["checks"][check]["figures"][name]["value"]
        except (KeyError, TypeError):
            raise SystemExit(f"{path}: no figure {name} in check {check}") from None

    return data, figure, path


def ir_rails(data, path):
    rails = {}
    for item in data["checks"].get("ir", {}).get("items", []):
        match = re.match(r"drop/(\w+)$", item["name"])
        if match:
            rails[match.group(1)] = float(search(r"^([0-9.]+) %", item["text"], path))
    need({"VDD", "VSS"} <= set(rails), f"{path}: no IR drop of both rails")
    return rails


def input_port_hold(build, level):
    """Worst hold at FF in the functional mode of a path that starts at an input port, in ps."""
    path = os.path.join(build, "signoff", level, "timing", "func", "FF", "sta.tsv")
    worst = None
    for line in read_text(path).splitlines():
        fields = line.split("\t")
        if fields[:3] == ["slack", "min", "hold"]:
            need(len(fields) >= 7, f"{path}: unparsed line {line}")
            start = fields[6]
            if "/" not in start:
                slack = float(fields[4]) * 1000.0
                if worst is None or slack < worst[0]:
                    worst = (slack, start)
    need(worst, f"{path}: no hold path from an input port")
    return worst


def floorplan_utilization(build, level):
    path = os.path.join(build, level, "floorplan", "floorplan.log")
    text = read_text(path)
    return float(search(r"^utilization of the rows outside the macros ([0-9.]+)%", text, path))


def spares(build, level):
    path = os.path.join(build, level, "final", f"{level}.def")
    names = re.findall(r"^\s*-\s+spare_i(\d{3})_\d\d\s", read_text(path), re.MULTILINE)
    need(names, f"{path}: no spare cell")
    return len(set(names)), len(names)


def macros(build, level, data):
    """Memories of a partition by kind, the kinds being those whose views its sign-off run compared."""
    kinds = {item["name"].split("/", 1)[1] for item in data["checks"].get("macros", {}).get("items", [])
             if item["name"].startswith("lef/")}
    path = os.path.join(build, level, "final", f"{level}.def")
    text = read_text(path)
    counts = {kind: len(re.findall(rf"^\s*-\s+\S+\s+{re.escape(kind)}\s", text, re.MULTILINE)) for kind in kinds}
    need(kinds and all(counts.values()), f"{path}: not every memory of the sign-off run is placed")
    return counts


def conflict_rate(build):
    """Refusals for an index conflict over the fragments taken, in the top's workload run of the bench. A bench
    that prints the rate must agree with its own counts."""
    path = os.path.join(build, "signoff", TOP, "bench", "run.test=workload.log")
    text = read_text(path)
    fragments = int(search(r"^check records: (\d+) fragments", text, path))
    conflicts = int(search(r"^check outcomes: .* refusals \(conflict (\d+),", text, path))
    need(fragments > 0, f"{path}: no fragment taken")
    rate = conflicts / fragments
    printed = re.search(r"^FIGURE index_conflict_rate ([0-9.]+)$", text, re.MULTILINE)
    if printed:
        need(abs(float(printed.group(1)) - rate) <= 0.0005,
             f"{path}: FIGURE index_conflict_rate {printed.group(1)} against {conflicts} of {fragments} fragments")
        rate = float(printed.group(1))
    return rate, conflicts, fragments


def partition_copies(build):
    """Instances of each partition in the top's final DEF."""
    path = os.path.join(build, TOP, "final", f"{TOP}.def")
    text = read_text(path)
    copies = {level: len(re.findall(rf"^\s*-\s+\S+\s+{level}\s", text, re.MULTILINE)) for level in LEVELS
              if level != TOP}
    need(all(copies.values()), f"{path}: not every partition is placed")
    return copies


def flat(build):
    lines = {}
    for corner, check in (("SS", "setup"), ("FF", "hold")):
        worst = None
        for mode in ("func", "shift"):
            path = os.path.join(build, "own-checks", "flat", f"{corner}_{mode}.log")
            text = read_text(path)
            value = float(search(rf"^{TOP} flat {corner} {mode} {check}: ([-0-9.]+) ps .* PASS$", text, path))
            worst = value if worst is None else min(worst, value)
        lines[check] = worst
    return lines


def top_extras(build):
    outline = os.path.join(build, TOP, "floorplan", "outline.txt")
    text = read_text(outline)
    spine = float(search(r"^spine ([0-9.]+) um high", text, outline))
    boxes = {}
    for match in re.finditer(r"^\s+(u_\w+)\s+\S+\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*$",
                             text, re.MULTILINE):
        boxes[match.group(1)] = tuple(float(v) for v in match.groups()[1:])
    need(len(boxes) == 5, f"{outline}: not five partitions")
    sites = os.path.join(build, TOP, "grid", "bump_sites.txt")
    bumps = {}
    for line in read_text(sites).splitlines():
        words = line.split()
        need(len(words) == 3, f"{sites}: unparsed line {line}")
        bumps[words[0]] = bumps.get(words[0], 0) + 1
    congestion_log = os.path.join(build, TOP, "congestion", "congestion.log")
    overflow = re.findall(r"^Total\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$",
                          read_text(congestion_log), re.MULTILINE)
    need(overflow, f"{congestion_log}: no total line in the congestion report")
    regions = os.path.join(build, TOP, "congestion", "regions.txt")
    spine_congestion = search(r" spine \([^)]*\): \d+ gcells, (mean [0-9.]+%, 95th percentile [0-9.]+%)",
                              read_text(regions), regions)
    return spine, boxes, bumps, overflow[-1], spine_congestion


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, metavar="NAME:BUILD")
    parser.add_argument("--after", required=True, metavar="NAME:BUILD")
    parser.add_argument("--macros", action="store_true", help="count each partition's memories")
    parser.add_argument("--conflict-rate", action="store_true", help="give the workload's index-conflict refusals")
    args = parser.parse_args()
    designs = [tuple(entry.split(":", 1)) for entry in (args.before, args.after)]

    rows = []

    def row(title, values, form=str):
        rows.append((title, [form(v) for v in values]))

    reports = {name: {level: report(build, level) for level in LEVELS} for name, build in designs}
    memories = {}
    verdicts = [", ".join(f"{level} {reports[name][level][0]['verdict']}" for level in LEVELS) for name, _ in designs]

    def per_design(function):
        return [function(name, build) for name, build in designs]

    top_figure = {name: reports[name][TOP][1] for name, _ in designs}
    row("die bounding box (um2)", per_design(lambda n, b: top_figure[n]("placement", "die_area_um2")), "{:,.0f}".format)
    row("die width x height (um)", per_design(lambda n, b: f"{top_figure[n]('placement', 'die_width_um'):.2f} x "
                                                           f"{top_figure[n]('placement', 'die_height_um'):.2f}"))
    extras = {name: top_extras(build) for name, build in designs}
    for instance, label in (("u_slice0", "slice outline (um)"), ("u_granule", "granule manager outline (um)")):
        row(label, per_design(lambda n, b: "{:.2f} x {:.2f}".format(
            extras[n][1][instance][2] - extras[n][1][instance][0], extras[n][1][instance][3] - extras[n][1][instance][1])))
    row("spine height (um)", per_design(lambda n, b: extras[n][0]), "{:.2f}".format)
    row("ingress column (um)", per_design(lambda n, b: extras[n][1]["u_slice0"][0] - 2.16), "{:.2f}".format)

    for level in LEVELS:
        figure = {name: reports[name][level][1] for name, _ in designs}
        rows.append((f"{level}", ["", ""]))
        row("  synthesized cells", per_design(lambda n, b: figure[n]("size", "synth_cells")), "{:,.0f}".format)
        row("  placed cells", per_design(lambda n, b: figure[n]("placement", "placed_cells")), "{:,.0f}".format)
        row("  cell area (um2)", per_design(lambda n, b: figure[n]("placement", "cell_area_um2")), "{:,.1f}".format)
        if args.macros and level != TOP:
            memories[level] = {name: macros(build, level, reports[name][level][0]) for name, build in designs}
            for kind in sorted({kind for counts in memories[level].values() for kind in counts}):
                row(f"  {kind} macros", per_design(lambda n, b: memories[level][n].get(kind, 0)), "{:d}".format)
            row("  macro area (um2)", per_design(lambda n, b: figure[n]("placement", "macro_area_um2")),
                "{:,.1f}".format)
        if level != TOP:
            row("  utilization at the floorplan (%)", per_design(lambda n, b: floorplan_utilization(b, level)),
                "{:.1f}".format)
        row("  setup slack, worst (ps)", per_design(lambda n, b: 1000 * figure[n]("slack", "setup_slack_ns")),
            "{:+.1f}".format)
        row("  hold slack, worst (ps)", per_design(lambda n, b: 1000 * figure[n]("slack", "hold_slack_ns")),
            "{:+.1f}".format)
        row("  clock skew at SS (ps)", per_design(lambda n, b: 1000 * figure[n]("clocks", "clock_skew_ns")),
            "{:.1f}".format)
        row("  clock insertion delay at SS (ps)", per_design(lambda n, b: 1000 * figure[n]("clocks", "clock_latency_ns")),
            "{:.1f}".format)
        if level == "granule_manager":
            row("  hold at input ports, FF (ps)", per_design(
                lambda n, b: "{:+.1f} ({})".format(*input_port_hold(b, level))))
        row("  power on the workload (mW)", per_design(lambda n, b: figure[n]("power", "power_mw")), "{:.2f}".format)
        row("  leakage (mW)", per_design(lambda n, b: figure[n]("power", "leakage_power_mw")), "{:.3f}".format)
        row("  spare islands, cells", per_design(lambda n, b: "{} islands, {} cells".format(*spares(b, level))))

    rows.append(("top", ["", ""]))
    rails = {name: ir_rails(reports[name][TOP][0], reports[name][TOP][2]) for name, _ in designs}
    for rail in ("VDD", "VSS"):
        row(f"  IR drop from the bumps, {rail} (%)", per_design(lambda n, b: rails[n][rail]), "{:.2f}".format)
        row(f"  bump sites, {rail}", per_design(lambda n, b: extras[n][2].get(rail, 0)), "{:d}".format)
    row("  global route: track usage, overflow", per_design(
        lambda n, b: f"{extras[n][3][2]}%, {extras[n][3][5]}"))
    row("  spine congestion at global route", per_design(lambda n, b: extras[n][4]))
    flats = {name: flat(build) for name, build in designs}
    row("  flat setup at SS, both modes (ps)", per_design(lambda n, b: flats[n]["setup"]), "{:+.1f}".format)
    row("  flat hold at FF, both modes (ps)", per_design(lambda n, b: flats[n]["hold"]), "{:+.1f}".format)
    if args.macros:
        row("  macros in all levels", per_design(lambda n, b: sum(
            count * sum(memories[level][n].values()) for level, count in partition_copies(b).items())), "{:d}".format)
    if args.conflict_rate:
        row("  workload index-conflict refusals", per_design(
            lambda n, b: "{:.3f} ({:,} of {:,} fragments)".format(*conflict_rate(b))))

    names = [name for name, _ in designs]
    print(f"runs: {names[0]} ({verdicts[0]}); {names[1]} ({verdicts[1]})")
    width = max(len(title) for title, _ in rows)
    print(f"{'figure':{width}s}  {names[0]:>28s}  {names[1]:>28s}")
    for title, values in rows:
        print(f"{title:{width}s}  {values[0]:>28s}  {values[1]:>28s}")


if __name__ == "__main__":
    main()
