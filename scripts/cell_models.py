#!/usr/bin/env python3
"""Gate-level models of the ASAP7 cells in all three threshold flavours."""
import re
import sys
from pathlib import Path

kit = Path(sys.argv[1])
output = Path(sys.argv[2])

# The kit ships RVT models only; LVT and SLVT cells differ in timing alone, so
# each module is repeated under their names. Every model file carries its own
# copy of the primitives, which must be declared once.
sources = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v")) + [kit / "empty.v"]
block = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b", re.S | re.M)

primitives = {}
modules = {}
for source in sources:
    text = source.read_text()
    for match in block.finditer(text):
        kind, name = match.group(1), match.group(2)
        table = primitives if kind == "primitive" else modules
        table.setdefault(name, match.group(0))

if not modules or not primitives:
    sys.exit(f"no cell models found under {kit}")

lines = ["`timescale 1ns/10ps", ""]
lines += primitives.values()
for flavour in ("R", "L", "SL"):
    for name, body in modules.items():
        if not name.endswith("_ASAP7_75t_R"):
            sys.exit(f"unexpected model name {name}")
        renamed = name[: -len("R")] + flavour
        lines.append("`celldefine")
        lines.append(body.replace(name, renamed, 1))
        lines.append("`endcelldefine")

output.parent.mkdir(parents=True, exist_ok=True)
output.write_text("\n".join(lines) + "\n")
print(f"{len(modules)} cells in 3 flavours, {len(primitives)} primitives")
