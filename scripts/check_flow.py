#!/usr/bin/env python3
"""Holds a routed level to the router's DRC count and the final slack.

A miss passes only when signoff/pending lists it under flow_LEVEL_drc,
flow_LEVEL_setup or flow_LEVEL_hold.
"""
import argparse
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields and not line.startswith("#"):
            keys.add(fields[0])
    return keys


def drc_count(report):
    text = report.read_text()
    return len(re.findall(r"^violation type:", text, re.M))


def worst_slacks(report):
    # setup from report_worst_slack, hold from the worst min path
    slacks = {}
    section = ""
    for line in report.read_text().splitlines():
        heading = re.match(r"^finish (.*)$", line)
        if heading:
            section = heading.group(1)
            continue
        worst = re.match(r"^worst slack max (\S+)$", line.strip())
        if worst:
            slacks["max"] = float(worst.group(1))
        path = re.match(r"^(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$", line.strip())
        if path and section == "report_checks -path_delay min" and "min" not in slacks:
            slacks["min"] = float(path.group(1))
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--reports", required=True, type=Path)
    parser.add_argument("--pending", default="signoff/pending", type=Path)
    args = parser.parse_args()

    listed = pending_keys(args.pending)
    failures = []
    checks = []

    drc_report = args.reports / "5_route_drc.rpt"
    final_report = args.reports / "6_finish.rpt"
    for report in (drc_report, final_report):
        if not report.exists():
            print(f"FAIL {args.level}: {report} is missing")
            return 1

    drc = drc_count(drc_report)
    checks.append(("drc", drc == 0, f"{drc} router DRC violations"))

    slacks = worst_slacks(final_report)
    for side, name in (("max", "setup"), ("min", "hold")):
        if side not in slacks:
            print(f"FAIL {args.level}: {final_report} has no worst {name} slack")
            return 1
        checks.append((name, slacks[side] >= 0.0, f"worst {name} slack {slacks[side]:.2f} ps"))

    for name, met, figure in checks:
        key = f"flow_{args.level}_{name}"
        if met:
            print(f"pass {args.level} {name}: {figure}")
        elif key in listed:
            print(f"listed {args.level} {name}: {figure}, pending as {key}")
        else:
            print(f"FAIL {args.level} {name}: {figure}")
            failures.append(key)

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
