#!/usr/bin/env python3
"""Copy a DEF with the first R0 tag macro turned to MY."""
import re
import sys

source, target = sys.argv[1:3]
done = False
with open(source) as stream, open(target, "w") as out:
    for line in stream:
        if not done and "u_tag_pipe.g_bank" in line and re.search(r"\+ (FIXED|FIRM|PLACED) \( \d+ \d+ \) N ;", line):
            line = re.sub(r"\) N ;", ") FN ;", line)
            done = True
        out.write(line)
if not done:
    sys.exit("no R0 tag macro found")
