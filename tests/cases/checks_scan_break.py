#!/usr/bin/env python3
# Scan chain with one link broken

import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: checks_scan_break.py NETLIST CHAINS CHAIN OUT_NETLIST")
netlist_path, chains_path, chain, out_path = sys.argv[1:]

# Pick the middle flip-flop of the chain
flops = []
inside = False
with open(chains_path) as chains:
    for line in chains:
        header = re.match(r"chain\s+(\d+)\s", line)
        if header:
            inside = header[1] == chain
        elif inside and line.strip():
            flops.append(line.strip().replace("\\", ""))
if not flops:
    sys.exit(f"chain {chain} is not in {chains_path}")
victim = flops[len(flops) // 2]

# Tie its scan input low
with open(netlist_path) as netlist:
    text = netlist.read()
instance = re.compile(r"(\\" + re.escape(victim) + r"\s+\((?:[^;])*?\.SI\()([^()]*)(\))", re.S)
text, count = instance.subn(r"\g<1>1'b0\g<3>", text, count=1)
if count != 1:
    sys.exit(f"{victim} has no SI connection in {netlist_path}")
with open(out_path, "w") as out:
    out.write(text)
print(f"scan break: SI of {victim}, flip-flop {len(flops) // 2 + 1} of {len(flops)} in chain {chain}, tied low")
