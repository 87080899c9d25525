#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: raise_wire.py LAYOUT.def COPY.def")
source_path, copy_path = sys.argv[1], sys.argv[2]

# The first routed signal wire on M2 is moved to M8 in a copy of the layout.
in_nets = False
moved = False
with open(source_path) as source, open(copy_path, "w") as copy:
    for line in source:
        if re.match(r"^\s*(SPECIALNETS|NETS) ", line):
            in_nets = line.split()[0] == "NETS"
        if in_nets and not moved and re.search(r"(ROUTED|NEW) M2 ", line):
            line = re.sub(r"(ROUTED|NEW) M2 ", r"\1 M8 ", line, count=1)
            moved = True
        copy.write(line)
if not moved:
    sys.exit(f"no routed M2 wire in {source_path}")
