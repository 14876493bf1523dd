#!/usr/bin/env python3
"""Writes the report cases of record_compare.py's test beside this file.

Each report_NAME.json holds a run's figures against signoff.csv here, which
holds four of the top's recorded figures. Only report_within.json must pass.
"""
import json
from pathlib import Path

HERE = Path(__file__).resolve().parent

# 1,566 excepted endpoints against 1,538 recorded is 1.8% apart; a slack of
# -0.2 ns against 0.04388 ns recorded is 0.244 ns apart, within 2% of 12.475 ns.
WITHIN = {
    "cell_area_um2": 420000.0,
    "excepted_endpoints": 1566,
    "period_ns": 12.475,
    "setup_slack_ns": -0.2,
    "timed_endpoints": 19400,
}

CASES = {
    "within": WITHIN,
    "endpoints_outside": dict(WITHIN, excepted_endpoints=1569),
    "slack_outside": dict(WITHIN, setup_slack_ns=-0.21),
    "area_outside": dict(WITHIN, cell_area_um2=425500.0),
    "figure_missing": {key: value for key, value in WITHIN.items() if key != "excepted_endpoints"},
    "value_not_number": dict(WITHIN, excepted_endpoints="n/a"),
}

for name, figures in CASES.items():
    report = {"generated_by": "tests/cases/record/make_cases.py", "figures": figures}
    (HERE / f"report_{name}.json").write_text(json.dumps(report, indent=1) + "\n")
