#!/usr/bin/env python3
import re
import sys

report_path, pending_path = sys.argv[1], sys.argv[2]

# SLACK FROM THE STAGE REPORT
slack = {}
try:
    with open(report_path) as report:
        for line in report:
            match = re.match(r"worst slack (max|min) (\S+)$", line.strip())
            if match:
                slack[match.group(1)] = float(match.group(2))
except OSError as error:
    sys.exit(f"SLACK FAIL cannot read {report_path}: {error}")
for kind in ("max", "min"):
    if kind not in slack:
        sys.exit(f"SLACK FAIL no 'worst slack {kind}' line in {report_path}")

# PENDING ROWS
try:
    with open(pending_path) as pending:
        listed = {line.split()[0] for line in pending if line.strip() and not line.startswith("#")}
except FileNotFoundError:
    listed = set()

misses = 0
for kind, key in (("max", "placed_setup_slack"), ("min", "placed_hold_slack")):
    value = slack[kind]
    verdict = "met"
    if value < 0:
        verdict = "listed in pending" if key in listed else "MISS"
        misses += key not in listed
    print(f"{key} {value:.2f} ps {verdict}")

if misses:
    sys.exit(f"SLACK FAIL, {misses} misses not in {pending_path}")
print("SLACK PASS")
