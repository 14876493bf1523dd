#!/usr/bin/env python3
"""Compares figures of one level's sign-off run with runs/signoff.csv.

Stands in for sign-off's record check on the top's excepted endpoints (see
signoff/pending), and judges only the figures it is given. Each must lie
within 2% of its recorded value. A missing report, figure or value fails.

    record_compare.py LEVEL FIGURE[,FIGURE...] [REPORT] [RECORD]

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
    if len(argv) < 3 or len(argv) > 5:
        sys.exit(__doc__.strip())
    level = argv[1]
    names = [name for name in argv[2].split(",") if name]
    report_path = argv[3] if len(argv) > 3 else f"build/signoff/{level}/report.json"
    record_path = argv[4] if len(argv) > 4 else "runs/signoff.csv"
    if not names:
        sys.exit("record_compare: no figure named")

    try:
        with open(record_path, newline="") as handle:
            rows = {row["figure"]: row["value"] for row in csv.DictReader(handle) if row.get("name") == level}
    except (OSError, KeyError) as error:
        sys.exit(f"record_compare: {record_path}: {error}")
    try:
        with open(report_path) as handle:
            figures = json.load(handle)["figures"]
    except (OSError, KeyError, TypeError, ValueError) as error:
        sys.exit(f"record_compare: {report_path}: {error}")

    outside = 0
    for name in names:
        if name not in rows:
            sys.exit(f"record_compare: {record_path} holds no {name} of {level}")
        if name not in figures:
            sys.exit(f"record_compare: {report_path} has no figure {name}")
        old = number(rows[name], f"{record_path}: {level} {name}")
        new = number(figures[name], f"{report_path}: {name}")
        allowed = SHARE * abs(old)
        verdict = "within" if abs(new - old) <= allowed else "OUTSIDE"
        if verdict == "OUTSIDE":
            outside += 1
        print(f"{verdict:7} {level} {name}: {new:.6g}, recorded {old:.6g}, allowed {allowed:.6g}")
    print(f"record_compare: {level}: {len(names) - outside} within, {outside} outside")
    return 1 if outside else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
