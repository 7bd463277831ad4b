"""Masks that differ between two GDS files of the block, layer by layer.

usage: mask_diff.py BASE.gds PATCHED.gds [--allow LAYER ...]

Each GDS layer and datatype of the top cell is flattened in both files and
compared by XOR. The names come from the kit's layer properties. The script fails
on a layer that differs and is not allowed, and on a file it cannot read.
"""
import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("patched")
parser.add_argument("--allow", nargs="*", default=[])
parser.add_argument("--top", default="tfe")
args = parser.parse_args()

# Layer names of the kit's layer properties: "19 / 0 M1 drawing"
names = {}
properties = os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "asap7.lyp")
for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)</name>", open(properties).read()):
    names[(int(match.group(1)), int(match.group(2)))] = f"{match.group(3)} {match.group(4)}"
if not names:
    sys.exit(f"{properties}: no layer names read")


def load(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{path}: no cell {args.top}")
    return layout, top


base, base_top = load(args.base)
patched, patched_top = load(args.patched)
layers = {(info.layer, info.datatype) for layout in (base, patched) for info in layout.layer_infos()}

changed = []
failed = False
print(f"{'layer':>8} {'name':24} {'base shapes':>12} {'patched':>12} {'xor um2':>10}")
for layer, datatype in sorted(layers):
    regions = []
    for layout, top in ((base, base_top), (patched, patched_top)):
        index = layout.find_layer(layer, datatype)
        regions.append(db.Region() if index is None else db.Region(top.begin_shapes_rec(index)))
    difference = regions[0] ^ regions[1]
    area = difference.area() * base.dbu * base.dbu
    name = names.get((layer, datatype), "")
    mark = ""
    if not difference.is_empty():
        changed.append(name or f"{layer}/{datatype}")
        allowed = any(name.split()[0] == allow for allow in args.allow) if name else False
        mark = "changed" if allowed else "CHANGED, not allowed"
        failed |= not allowed
    print(f"{layer:>4}/{datatype:<3} {name:24} {regions[0].count():>12} {regions[1].count():>12} {area:>10.3f} {mark}")

print(f"masks changed: {len(changed)} ({', '.join(changed) or 'none'})")
if failed:
    sys.exit("FAIL masks: a layer outside the allowed list differs")
