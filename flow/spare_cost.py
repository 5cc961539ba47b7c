#!/usr/bin/env python3
"""Prints what a design's spare cells cost against another design, level by level, from both designs' whole
sign-off runs: placed cells, cell area, utilisation, leakage and power on the workload, setup and hold slack."""

import argparse
import json
import sys

FIGURES = [
    ("placement", "placed_cells", "placed cells", "{:,.0f}"),
    ("placement", "cell_area_um2", "cell area (um2)", "{:,.1f}"),
    ("placement", "utilisation_pct", "utilisation, sign-off (%)", "{:.1f}"),
    ("power", "leakage_power_mw", "leakage (mW)", "{:.3f}"),
    ("power", "power_mw", "power on the workload (mW)", "{:.2f}"),
    ("slack", "setup_slack_ns", "setup slack, worst (ps)", "{:+.1f}"),
    ("slack", "hold_slack_ns", "hold slack, worst (ps)", "{:+.1f}"),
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


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--names", default="before:after", help="the two designs' names, as BEFORE:AFTER")
    parser.add_argument("--level", action="append", required=True, metavar="NAME:BEFORE_REPORT:AFTER_REPORT")
    options = parser.parse_args(arguments)
    first, second = options.names.split(":")

    for entry in options.level:
        name, before_report, after_report = entry.split(":")
        before_verdict, before = report_figures(before_report)
        after_verdict, after = report_figures(after_report)
        print(f"{name} ({first} run {before_verdict}, {second} run {after_verdict})")
        print(f"  {'figure':30s} {first:>12s} {second:>12s} {'change':>8s}")
        for _, key, title, form in FIGURES:
            old, new = before[key], after[key]
            change = f"{100.0 * (new - old) / old:+.1f}%" if old and not key.endswith("_ns") else ""
            print(f"  {title:30s} {form.format(old):>12s} {form.format(new):>12s} {change:>8s}")


if __name__ == "__main__":
    main(sys.argv[1:])
