#!/usr/bin/env python3
"""Scan chains of a layout netlist, traced from each scan_in to its scan_out."""
import re
import sys
from netlist import Netlist, trace_chain

netlist = Netlist(sys.argv[1])
header = sys.argv[2]

chains = netlist.ports.get("scan_in", ("input", 0))[1]
if chains == 0 or netlist.ports.get("scan_out", ("output", 0))[1] != chains:
    sys.exit("trace FAIL: scan ports missing or of unequal width")

# Spare flops for metal-only changes stay off the chains and are counted apart
SPARE = re.compile(r"^spare_\d+_\d+$")
all_flops = {name for name, (master, pins) in netlist.cells.items() if master.startswith("SDF")}
spare_flops = {name for name in all_flops if SPARE.match(name)}
scan_flops = all_flops - spare_flops
reached = set()
lengths = []
inverted = []
faults = []

for chain in range(chains):
    flops, parity, end = trace_chain(netlist, chain)
    lengths.append(len(flops))
    inverted.append(parity)
    print(f"chain {chain:2d}: {len(flops)} flops, {'inverting' if parity else 'not inverting'}, ends at {end}")
    if end != f"scan_out[{chain}]":
        faults.append(f"scan_in[{chain}] leads to {end} after {len(flops)} flops")
    if reached & set(flops):
        faults.append(f"chain {chain} shares flops with another chain")
    reached |= set(flops)

if reached & spare_flops:
    faults.append(f"{len(reached & spare_flops)} spare flops on a chain")
if scan_flops - reached:
    faults.append(f"{len(scan_flops - reached)} of {len(scan_flops)} scan flops on no chain")

with open(header, "w") as out:
    out.write(f"localparam int CHAINS = {chains};\n")
    out.write(f"localparam int CHAIN_LENGTH [{chains}] = '{{{', '.join(map(str, lengths))}}};\n")
    out.write(f"localparam bit CHAIN_INVERTED [{chains}] = '{{{', '.join(map(str, inverted))}}};\n")

for fault in faults:
    print(f"trace FAIL: {fault}")
print(f"trace: {len(reached)} of {len(scan_flops)} scan flops on {chains} chains, {len(spare_flops)} spare flops off them")
sys.exit(1 if faults else 0)
