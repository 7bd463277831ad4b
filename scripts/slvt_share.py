#!/usr/bin/env python3
"""SLVT share of the standard cells of a layout DEF: slvt_share.py DEF LIMIT_PERCENT"""
import re
import sys

path, limit = sys.argv[1], float(sys.argv[2])
counts = {"L": 0, "R": 0, "SL": 0}
in_components = False
declared = None

try:
    layout = open(path)
except OSError as error:
    sys.exit(f"slvt_check FAIL: {error}")

with layout:
    for line in layout:
        if line.startswith("COMPONENTS"):
            in_components = True
            declared = int(line.split()[1])
            seen = 0
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components or not line.lstrip().startswith("-"):
            continue
        seen += 1
        master = line.split()[2]
        # Taps, fill and decaps are not logic, and macros have no threshold
        if re.match(r"(TAPCELL|FILLER|DECAP)", master):
            continue
        vt = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
        if vt:
            counts[vt.group(1)] += 1

if declared is None or seen != declared:
    sys.exit(f"slvt_check FAIL: {path} has no complete COMPONENTS section")
cells = sum(counts.values())
if cells == 0:
    sys.exit(f"slvt_check FAIL: no standard cells in {path}")
share = 100.0 * counts["SL"] / cells
print(f"LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']} of {cells} cells")
verdict = "pass" if share <= limit else "FAIL"
print(f"slvt_check {verdict}: SLVT {share:.1f}% of cells, limit {limit:g}%")
sys.exit(0 if verdict == "pass" else 1)
