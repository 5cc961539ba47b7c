"""Prints what a speed grade costs against the release, level by level: the sign-off run's power on the workload,
leakage, clock power, placed cells, cell area and IR drop, and the final netlist's RVT, LVT and SLVT shares."""

import argparse
import json
import re
import sys

sys.path.insert(0, "checks")
from netlist import Netlist  # noqa: E402

FIGURES = [
    ("power", "power_mw", "power on the workload (mW)", "{:.2f}"),
    ("power", "leakage_power_mw", "leakage (mW)", "{:.3f}"),
    ("power", "clock_power_mw", "clock power (mW)", "{:.3f}"),
    ("placement", "placed_cells", "placed cells", "{:,.0f}"),
    ("placement", "cell_area_um2", "cell area (um2)", "{:,.1f}"),
    ("ir", "ir_drop_pct", "IR drop (%)", "{:.2f}"),
    ("slack", "setup_slack_func_SS_ns", "setup slack, func, SS (ps)", "{:+.1f}"),
]


def report_figures(path):
    with open(path) as text:
        report = json.load(text)
    figures = {}
    for check, name, _, _ in FIGURES:
        try:
            value = report["checks"][check]["figures"][name]["value"]
        except KeyError:
            raise SystemExit(f"{path}: no figure {name} in check {check}")
        figures[name] = value * 1000.0 if name.endswith("_ns") else value
    return report["verdict"], figures


def vt_shares(path):
    counts = {"R": 0, "L": 0, "SL": 0}
    for cell, (instances, connected) in Netlist.cell_counts(path).items():
        match = re.fullmatch(r"\w+_ASAP7_75t_(R|L|SL)", cell)
        if match and connected:
            counts[match.group(1)] += instances
    total = sum(counts.values())
    if not total:
        raise SystemExit(f"{path} holds no standard cells")
    return {flavour: 100.0 * count / total for flavour, count in counts.items()}


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True,
                        metavar="NAME:RELEASE_REPORT:RELEASE_NETLIST:GRADE_REPORT:GRADE_NETLIST")
    options = parser.parse_args(arguments)

    for entry in options.level:
        name, release_report, release_netlist, grade_report, grade_netlist = entry.split(":")
        release_verdict, release = report_figures(release_report)
        grade_verdict, grade = report_figures(grade_report)
        print(f"{name} (release run {release_verdict}, grade run {grade_verdict})")
        print(f"  {'figure':30s} {'release':>12s} {'grade':>12s} {'change':>8s}")
        for _, key, title, form in FIGURES:
            before, after = release[key], grade[key]
            change = f"{100.0 * (after - before) / before:+.1f}%" if before and not key.endswith("_ns") else ""
            print(f"  {title:30s} {form.format(before):>12s} {form.format(after):>12s} {change:>8s}")
        release_vt, grade_vt = vt_shares(release_netlist), vt_shares(grade_netlist)
        for flavour, title in (("L", "LVT share (%)"), ("SL", "SLVT share (%)")):
            print(f"  {title:30s} {release_vt[flavour]:12.1f} {grade_vt[flavour]:12.1f}")


if __name__ == "__main__":
    main(sys.argv[1:])
