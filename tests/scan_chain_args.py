#!/usr/bin/env python3
import re
import sys

CHAINS = 32
CLOCKS = ("core_clk", "ring_clk")

if len(sys.argv) != 3:
    sys.exit("SCAN CHAINS FAIL usage: tests/scan_chain_args.py SCAN_CHAINS_TXT NETLIST")
chains_path, netlist_path = sys.argv[1], sys.argv[2]

# CHAIN LIST
flops = {}
clocks = {}
try:
    with open(chains_path) as chains:
        header = chains.readline().split()
        if header != ["chain", "clock", "flops", "first", "last"]:
            sys.exit(f"SCAN CHAINS FAIL unexpected header in {chains_path}: {header}")
        for number, line in enumerate(chains, start=2):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit() or fields[1] not in CLOCKS:
                sys.exit(f"SCAN CHAINS FAIL line {number} of {chains_path} not understood: {line.strip()}")
            chain = int(fields[0])
            if chain >= CHAINS or chain in flops:
                sys.exit(f"SCAN CHAINS FAIL chain {chain} out of range or listed twice in {chains_path}")
            flops[chain] = int(fields[2])
            clocks[chain] = fields[1]
except OSError as error:
    sys.exit(f"SCAN CHAINS FAIL cannot read {chains_path}: {error}")
missing = sorted(set(range(CHAINS)) - set(flops))
if missing:
    sys.exit(f"SCAN CHAINS FAIL chains {missing} missing from {chains_path}")
empty = [chain for chain in range(CHAINS) if flops[chain] == 0]
if empty:
    sys.exit(f"SCAN CHAINS FAIL chains {empty} have no flops")

# SCAN FLOPS OF THE NETLIST
# Every scan flop must sit on a listed chain, or the shift would leave it untested.
scan_flop = re.compile(r"^\s*SDF[HL]x\d+_ASAP7_75t_(R|L|SL)\s")
try:
    with open(netlist_path) as netlist:
        netlist_flops = sum(1 for line in netlist if scan_flop.match(line))
except OSError as error:
    sys.exit(f"SCAN CHAINS FAIL cannot read {netlist_path}: {error}")
listed_flops = sum(flops.values())
if netlist_flops != listed_flops:
    sys.exit(f"SCAN CHAINS FAIL {netlist_path} has {netlist_flops} scan flops, {chains_path} lists {listed_flops}")

ring_mask = sum(1 << chain for chain in range(CHAINS) if clocks[chain] == "ring_clk")
arguments = [f"+chain_flops_{chain}={flops[chain]}" for chain in range(CHAINS)]
arguments.append(f"+ring_chains={ring_mask:08x}")
print(" ".join(arguments))
