#!/usr/bin/env python3
"""Compares two abstracts of the block: outline, pins, supply pins and obstructions."""
import re
import sys


def read_abstract(path):
    text = open(path).read()
    macro = re.search(r'^MACRO (\S+)(.*?)^END \1', text, re.S | re.M)
    if not macro:
        sys.exit(f'FAIL abstract: {path} holds no MACRO')
    body = macro.group(2)
    size = re.search(r'SIZE (\S+) BY (\S+) ;', body)
    if not size:
        sys.exit(f'FAIL abstract: {path} has no SIZE')
    pins = {}
    for pin in re.finditer(r'^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$', body, re.S | re.M):
        name, block = pin.groups()
        use = re.search(r'USE (\S+) ;', block)
        direction = re.search(r'DIRECTION (\S+) ;', block)
        shapes = []
        layer = None
        for line in block.splitlines():
            words = line.split()
            if words[:1] == ['LAYER']:
                layer = words[1]
            elif words[:1] == ['RECT']:
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        if not shapes:
            sys.exit(f'FAIL abstract: pin {name} in {path} has no shape')
        pins[name] = (use.group(1) if use else None, direction.group(1) if direction else None, sorted(shapes))
    obstruction = re.search(r'^\s*OBS(.*?)^\s*END\s*$', body, re.S | re.M)
    if not obstruction:
        sys.exit(f'FAIL abstract: {path} has no obstructions')
    obstruction_lines = sorted(' '.join(line.split()) for line in obstruction.group(1).splitlines() if line.strip())
    return (size.group(1), size.group(2)), pins, obstruction_lines


reference_path, candidate_path = sys.argv[1:3]
reference_size, reference_pins, reference_obstruction = read_abstract(reference_path)
candidate_size, candidate_pins, candidate_obstruction = read_abstract(candidate_path)

failures = []
if reference_size != candidate_size:
    failures.append(f'outline {candidate_size[0]} x {candidate_size[1]}, '
                    f'not {reference_size[0]} x {reference_size[1]}')
for name in sorted(set(reference_pins) | set(candidate_pins)):
    if name not in candidate_pins:
        failures.append(f'pin {name} missing')
    elif name not in reference_pins:
        failures.append(f'pin {name} added')
    elif reference_pins[name] != candidate_pins[name]:
        kind = 'supply pin' if reference_pins[name][0] in ('POWER', 'GROUND') else 'pin'
        moved = [shape for shape in candidate_pins[name][2] if shape not in reference_pins[name][2]]
        lost = [shape for shape in reference_pins[name][2] if shape not in candidate_pins[name][2]]
        failures.append(f'{kind} {name} moved or changed: {moved} in place of {lost}')
if reference_obstruction != candidate_obstruction:
    failures.append('obstructions differ')

for failure in failures:
    print(f'FAIL abstract: {failure}')
supply = sum(len(pin[2]) for pin in reference_pins.values() if pin[0] in ('POWER', 'GROUND'))
if failures:
    print(f'abstracts differ: {len(failures)} differences')
    sys.exit(1)
print(f'pass abstracts: outline, {len(reference_pins)} pins ({supply} supply shapes) and obstructions equal')
