#!/usr/bin/env python3
"""Worst setup slack by path class, from an endpoint report of the timer (report_checks -format end).

Usage: flow/path_classes.py ENDPOINTS.rpt

Each endpoint is put in the class of the unit that it ends in; a report of the 200 worst endpoints of each clock shows
which part of the pipeline sets the period. Endpoints on core_clk only.
"""
import re
import sys

CLASSES = [
    ("issue loop (request queue, scheduler)", r"^(u_request_queue|u_issue_scheduler)\."),
    ("tag compare, ECC and pLRU (tag pipe)", r"^u_tag_pipe\."),
    ("return path (read path, return and completion buffers)", r"^(u_read_path|u_return_buffer|u_completion_buffer)\."),
    ("group edges and row-buffer memory inputs", r"^g_group\["),
    ("refresh", r"^u_refresh\."),
    ("write path (write buffer, write lanes)", r"^(u_write_buffer|u_write_lane|g_lane)"),
    ("input ports' registers (request input)", r"^u_request_input\."),
    ("output ports", r"^(rs_|grp_)"),
]

if len(sys.argv) != 2:
    sys.exit("usage: flow/path_classes.py ENDPOINTS.rpt")
rows = []
group = None
for line in open(sys.argv[1]):
    match = re.match(r"max_delay/setup group (\S+)", line)
    if match:
        group = match.group(1)
        continue
    fields = line.split()
    if group == "core_clk" and len(fields) >= 5 and fields[-1] in ("(MET)", "(VIOLATED)"):
        rows.append((fields[0], float(fields[-2])))
if not rows:
    sys.exit(f"no endpoint rows read from {sys.argv[1]}")
worst = {}
for endpoint, slack in rows:
    name = next((label for label, pattern in CLASSES if re.search(pattern, endpoint)), "other")
    count, best = worst.get(name, (0, None))
    worst[name] = (count + 1, slack if best is None else min(best, slack))
print(f"{'class':58} {'endpoints':>9} {'worst slack':>11}")
for name, (count, slack) in sorted(worst.items(), key=lambda item: item[1][1]):
    print(f"{name:58} {count:9d} {slack:11.1f}")
