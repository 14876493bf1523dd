#!/usr/bin/env python3
"""Compares one level's sign-off figures with runs/signoff.csv.

Stands in for the record check of sign-off on the top's excepted endpoints
(see signoff/pending). Each recorded figure of the level must lie within 2%
of its recorded value, a slack within 2% of the recorded period. A missing
report, figure or value fails.

    record_compare.py LEVEL [REPORT] [RECORD]

REPORT defaults to build/signoff/LEVEL/report.json, RECORD to
runs/signoff.csv.
"""
import csv
import json
import math
import sys

SHARE = 0.02


def number(text, where):
    try:
        value = float(text)
    except (TypeError, ValueError):
        sys.exit(f"record_compare: {where}: not a number: {text!r}")
    if not math.isfinite(value):
        sys.exit(f"record_compare: {where}: not a finite number: {text!r}")
    return value


def main(argv):
    if len(argv) < 2 or len(argv) > 4:
        sys.exit(__doc__.strip())
    level = argv[1]
    report_path = argv[2] if len(argv) > 2 else f"build/signoff/{level}/report.json"
    record_path = argv[3] if len(argv) > 3 else "runs/signoff.csv"

    try:
        with open(record_path, newline="") as handle:
            rows = [row for row in csv.DictReader(handle) if row.get("name") == level]
    except OSError as error:
        sys.exit(f"record_compare: {record_path}: {error}")
    if not rows:
        sys.exit(f"record_compare: {record_path} holds no figure of {level}")
    recorded = {}
    for row in rows:
        recorded[row["figure"]] = number(row["value"], f"{record_path}: {level} {row['figure']}")
    if "period_ns" not in recorded:
        sys.exit(f"record_compare: {record_path} holds no period_ns of {level}")

    try:
        with open(report_path) as handle:
            figures = json.load(handle)["figures"]
    except (OSError, KeyError, TypeError, ValueError) as error:
        sys.exit(f"record_compare: {report_path}: {error}")

    outside = 0
    for name, old in recorded.items():
        if name not in figures:
            sys.exit(f"record_compare: {report_path} has no figure {name}")
        new = number(figures[name], f"{report_path}: {name}")
        if name.endswith("_slack_ns"):
            allowed = SHARE * recorded["period_ns"]
        else:
            allowed = SHARE * abs(old)
        verdict = "within" if abs(new - old) <= allowed else "OUTSIDE"
        if verdict == "OUTSIDE":
            outside += 1
        print(f"{verdict:7} {level} {name}: {new:.6g}, recorded {old:.6g}, allowed {allowed:.6g}")
    print(f"record_compare: {level}: {len(recorded) - outside} within, {outside} outside")
    return 1 if outside else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
