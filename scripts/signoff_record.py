#!/usr/bin/env python3
import csv
import json
import sys

# The figure names are those already in the file.
RECORD = "runs/signoff.csv"

with open(RECORD) as handle:
    rows = list(csv.DictReader(handle))

reports = {}
for row in rows:
    level = row["name"]
    if level not in reports:
        path = f"build/signoff/{level}/report.json"
        try:
            with open(path) as handle:
                reports[level] = json.load(handle)["figures"]
        except (OSError, KeyError, ValueError) as error:
            sys.exit(f"signoff_record: {path}: {error}")
    figures = reports[level]
    if row["figure"] not in figures:
        sys.exit(f"signoff_record: {level} has no figure {row['figure']}")
    value = figures[row["figure"]]
    row["value"] = str(int(value)) if float(value).is_integer() else f"{value:.6g}"

with open(RECORD, "w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=["name", "figure", "value"], lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
