#!/usr/bin/env python3
"""Short excerpt of a sign-off run's report: the verdict, each check's result, failing items and notes, and
the main figures."""
import json
import subprocess
import sys

FIGURES = ["setup_slack_ns", "hold_slack_ns", "power_mw", "ir_drop_pct", "router_violations", "drc_violations",
           "mutants_percent", "control_mutants_percent", "synth_cells", "all_levels_cells", "core_area_um2",
           "clock_latency_ns", "clock_skew_ns", "bench_descriptor_interval", "bench_victim_interval",
           "bench_grant_latency"]


def main():
    report_path, output = sys.argv[1:3]
    report = json.load(open(report_path))
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    lines = [f"# written by runs/excerpt.py from {report_path} at commit {commit}",
             f"{report['name']}: {report['verdict']}", ""]
    for name, check in report["checks"].items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item["status"] == "pass")
        if check["status"] == "n/a":
            lines.append(f"N/A    {name:12} {'; '.join(check.get('notes', []))}")
            continue
        lines.append(f"{check['status'].upper():6} {name:12} {passed} of {len(items)} items passed")
        for item in items:
            if item["status"] != "pass":
                lines.append(f"         {item['status']} {item['name']}: {item['text']}")
        if check["status"] != "pass":
            lines.extend(f"         note: {note}" for note in check.get("notes", []))
    lines.append("")
    figures = report.get("figures", {})
    for name in FIGURES:
        if name in figures:
            value = figures[name]["value"] if isinstance(figures[name], dict) else figures[name]
            lines.append(f"{name} {value:.6g}" if isinstance(value, float) else f"{name} {value}")
    with open(output, "w") as file:
        file.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
