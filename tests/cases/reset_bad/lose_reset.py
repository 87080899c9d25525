#!/usr/bin/env python3
import os
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: lose_reset.py NETLIST OUTPUT")
netlist_path, output_path = sys.argv[1], sys.argv[2]

with open(netlist_path) as netlist:
    text = netlist.read()

# The refresh tick flop takes its own output instead of its reset-gated next value, so it never leaves X
flop = re.compile(r"^\s*\w+\s+\\u_refresh\.tick\S*\s*\((.*?)\);", re.S | re.M)
found = list(flop.finditer(text))
if len(found) != 1:
    sys.exit(f"expected one refresh tick flop in {netlist_path}, found {len(found)}")
statement = found[0].group(0)
own_output = re.search(r"\.QN\(([^()]*)\)", statement).group(1).strip()
changed = re.sub(r"\.D\([^()]*\)", f".D({own_output})", statement)
if changed == statement:
    sys.exit("the refresh tick flop has no D pin")
text = text.replace(statement, changed)

os.makedirs(os.path.dirname(os.path.abspath(output_path)), exist_ok=True)
with open(output_path, "w") as output:
    output.write(text)
print(f"wrote {output_path} with the refresh tick flop on its own output {own_output}")
