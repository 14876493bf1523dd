#!/usr/bin/env python3
"""Writes the report cases of record_compare.py's test beside this file.

Each report_NAME.json holds a run's figures, to be compared on the excepted
endpoints with signoff.csv here. report_within.json and
report_other_outside.json must pass, every other case must fail.
"""
import json
from pathlib import Path

HERE = Path(__file__).resolve().parent

# 1,566 excepted endpoints against 1,538 recorded is 1.8% apart.
WITHIN = {
    "cell_area_um2": 420000.0,
    "excepted_endpoints": 1566,
    "period_ns": 12.475,
}

CASES = {
    "within": WITHIN,
    "other_outside": dict(WITHIN, cell_area_um2=500000.0),
    "endpoints_outside": dict(WITHIN, excepted_endpoints=1569),
    "endpoints_under": dict(WITHIN, excepted_endpoints=1507),
    "figure_missing": {key: value for key, value in WITHIN.items() if key != "excepted_endpoints"},
    "value_not_number": dict(WITHIN, excepted_endpoints="n/a"),
}

for name, figures in CASES.items():
    report = {"generated_by": "tests/cases/record/make_cases.py", "figures": figures}
    (HERE / f"report_{name}.json").write_text(json.dumps(report, indent=1) + "\n")
