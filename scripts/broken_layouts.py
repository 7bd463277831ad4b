#!/usr/bin/env python3
"""Writes broken copies of a DEF that the layout check must refuse."""
import re
import sys
from pathlib import Path

source = Path(sys.argv[1]).read_text()
folder = Path(sys.argv[2])
folder.mkdir(parents=True, exist_ok=True)

# An SRAM back in R0, with its clock pin at the north edge
macro = re.compile(r'^(\s*- \S+ fakeram_256x128 \+ (?:FIXED|PLACED|FIRM) \( \d+ \d+ \)) (FS|S) ;$', re.M)
broken, count = macro.subn(r'\1 N ;', source, count=1)
if count != 1:
    sys.exit('no mirrored SRAM found')
(folder / 'macro_r0.def').write_text(broken)
(folder / 'macro_r0.expect').write_text('orientation\n')

# An egress pin on the west edge
pin = re.compile(r'(^\s*- upd_data\[0\] \+ NET .*?\+ (?:PLACED|FIXED) \( )\d+( \d+ \) )\w+ ;', re.M | re.S)
broken, count = pin.subn(r'\g<1>42\g<2>N ;', source, count=1)
if count != 1:
    sys.exit('upd_data[0] not found')
(folder / 'pin_west.def').write_text(broken)
(folder / 'pin_west.expect').write_text('pin_side\n')
