"""Put the wires of the rerouted nets into the patched DEF.

usage: splice.py PATCHED_DEF REROUTED_DEF NET_LIST OUT_DEF
"""
import re
import sys

patched_path, rerouted_path, list_path, out_path = sys.argv[1:5]
wanted = [line.strip() for line in open(list_path) if line.strip()]


def split_nets(text, path):
    """Head, the NETS entries by name, and tail of a DEF text."""
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not match:
        raise SystemExit(f"{path}: no NETS section")
    entries = {}
    order = []
    for entry in re.findall(r"^\s*- .*?;\s*$\n?", match.group(1), re.M | re.S):
        name = entry.split()[1]
        entries[name] = entry
        order.append(name)
    return text[:match.start(1)], entries, order, text[match.end(1):]


def vias(text):
    match = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS\n", text, re.M | re.S)
    if not match:
        return {}
    return {entry.split()[1]: entry for entry in re.findall(r"^\s*- .*?;\s*$\n?", match.group(1), re.M | re.S)}


patched = open(patched_path).read()
rerouted = open(rerouted_path).read()
head, entries, order, tail = split_nets(patched, patched_path)
_, routed, _, _ = split_nets(rerouted, rerouted_path)

# Nets
spliced = 0
for name in wanted:
    if name not in entries:
        raise SystemExit(f"{patched_path}: no net {name}")
    if "+ ROUTED" in entries[name]:
        raise SystemExit(f"{patched_path}: net {name} still has wires")
    if name not in routed:
        raise SystemExit(f"{rerouted_path}: no net {name}")
    if "+ ROUTED" not in routed[name] and len(re.findall(r"\( \S+ \S+ \)", routed[name])) > 1:
        raise SystemExit(f"{rerouted_path}: net {name} was not routed")
    entries[name] = routed[name]
    spliced += 1

# Vias that the router made
new_vias = {name: entry for name, entry in vias(rerouted).items() if name not in vias(patched)}
used = set(re.findall(r"\b(\w+)\b", "".join(entries[name] for name in wanted)))
missing = [name for name in new_vias if name in used]
if missing:
    raise SystemExit(f"{rerouted_path}: the rerouted nets use vias that the patched DEF lacks: {' '.join(missing)}")

with open(out_path, "w") as out:
    out.write(head + "".join(entries[name] for name in order) + tail)
print(f"{out_path}: wires of {spliced} nets from {rerouted_path}")
