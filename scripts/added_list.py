#!/usr/bin/env python3
"""Cells that the layout flow added to the synthesized netlist, one per line with the stage that added it."""
import re
import sys

STAGES = ['gpl', 'place', 'cts', 'route', 'eco']
NOT_CELLS = re.compile(r'(TAPCELL|FILLER|DECAP)')


def fail(message):
    sys.exit(f'added_list FAIL: {message}')


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f'{path}: {error.strerror}')


def components(path):
    text = read(path)
    section = re.search(r'^COMPONENTS (\d+) ;(.*?)^END COMPONENTS', text, re.M | re.S)
    if not section:
        fail(f'{path}: no COMPONENTS section, or the file is cut short')
    entries = re.findall(r'^\s*-\s+(\S+)\s+(\S+)', section.group(2), re.M)
    if len(entries) != int(section.group(1)):
        fail(f'{path}: COMPONENTS declares {section.group(1)} but holds {len(entries)}')
    return {name.replace('\\', '') for name, master in entries if not NOT_CELLS.match(master)}


def netlist_cells(path):
    text = read(path)
    if not re.search(r'^endmodule', text, re.M):
        fail(f'{path}: no endmodule, the file is cut short')
    return {name.replace('\\', '') for name in re.findall(r'^\s*\w+\s+(\\?\S+)\s*\(', text, re.M)}


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: added_list.py FLOW_FOLDER OUT.tsv')
    folder, out_path = sys.argv[1:]
    synthesized = netlist_cells(f'{folder}/synth/tfe.v')

    # Stage of each new name
    # The routed repair's cells are listed with the route stage, as the
    # earlier listings of the same flow were.
    seen = set()
    spares = 0
    counts = dict.fromkeys(['gpl', 'place', 'cts', 'route'], 0)
    lines = []
    for stage in STAGES:
        current = components(f'{folder}/{stage}.def')
        label = 'route' if stage == 'eco' else stage
        for name in sorted(current - seen - synthesized):
            if name.startswith('spare_'):
                spares += 1
                continue
            lines.append(f'{name}\t{label}\n')
            counts[label] += 1
        seen |= current

    with open(out_path, 'w') as out:
        out.writelines(lines)
    stages = ', '.join(f'{stage} {count}' for stage, count in counts.items())
    print(f'added_list: {len(lines)} cells added by the flow ({stages}), {spares} spare cells counted apart')


if __name__ == '__main__':
    main()
