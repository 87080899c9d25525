#!/usr/bin/env python3
import os
import re
import sys

if len(sys.argv) not in (3, 4, 5):
    sys.exit("SLACK FAIL usage: tests/check_slack.py TIMING_REPORT PENDING [STAGE [ROUTE_SUMMARY]]")
report_path, pending_path = sys.argv[1], sys.argv[2]
stage = sys.argv[3] if len(sys.argv) > 3 else "placed"
summary_path = sys.argv[4] if len(sys.argv) > 4 else None
# A speed grade's own pending rows carry its prefix (g1250_), so that A0's rows never cover the grade's misses.
prefix = os.environ.get("SLACK_PREFIX", "")


def read_text(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        sys.exit(f"SLACK FAIL cannot read {path}: {error}")


# SLACK FROM THE STAGE REPORT
slack = {}
for line in read_text(report_path).splitlines():
    match = re.match(r"worst slack (max|min) (\S+)$", line.strip())
    if match:
        slack[match.group(1)] = float(match.group(2))
for kind in ("max", "min"):
    if kind not in slack:
        sys.exit(f"SLACK FAIL no 'worst slack {kind}' line in {report_path}")

# ROUTER VIOLATIONS
drc = None
if summary_path:
    match = re.search(r"^router drc violations: (\d+)$", read_text(summary_path), re.M)
    if not match:
        sys.exit(f"SLACK FAIL no 'router drc violations' line in {summary_path}")
    drc = int(match.group(1))

# PENDING ROWS
try:
    with open(pending_path) as pending:
        listed = {line.split()[0] for line in pending if line.strip() and not line.startswith("#")}
except FileNotFoundError:
    listed = set()

misses = 0
figures = [(f"{prefix}{stage}_setup_slack", slack["max"], slack["max"] < 0, "ps"),
           (f"{prefix}{stage}_hold_slack", slack["min"], slack["min"] < 0, "ps")]
if drc is not None:
    figures.append((f"{prefix}router_drc_violations", drc, drc > 0, ""))
for key, value, missed, unit in figures:
    verdict = "met"
    if missed:
        verdict = "listed in pending" if key in listed else "MISS"
        misses += key not in listed
    print(f"{key} {value:g} {unit} {verdict}".replace("  ", " "))

if misses:
    sys.exit(f"SLACK FAIL, {misses} misses not in {pending_path}")
print("SLACK PASS")
