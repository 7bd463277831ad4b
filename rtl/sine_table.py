#!/usr/bin/env python3
"""Print the quarter-wave sine table of tfe_derotator.sv as SystemVerilog lines."""
import math

ENTRIES = 256
PER_LINE = 8

values = [round(2047 * math.sin(2 * math.pi * (i + 0.5) / 1024)) for i in range(ENTRIES)]
lines = []
for start in range(0, ENTRIES, PER_LINE):
    row = ", ".join(f"11'd{v}" for v in values[start:start + PER_LINE])
    last = start + PER_LINE >= ENTRIES
    lines.append(f"    {row}{'' if last else ','}")
print("  localparam logic [10:0] QUARTER_SINE [256] = '{")
print("\n".join(lines))
print("  };")
