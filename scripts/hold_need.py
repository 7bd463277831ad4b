#!/usr/bin/env python3
"""Hold slack of each endpoint with and without the flow's hold buffers on its path, by endpoint kind."""
import argparse
import collections
import re
import sys


def paths(report):
    """Endpoint, kind, slack and the delay of hold buffers on the data path, one per path."""
    text = open(report).read()
    blocks = text.split('\nStartpoint: ')
    for block in blocks[1:]:
        lines = block.split('\n')
        data = []
        slack = None
        for line in lines:
            match = re.match(r'^\s*(-?[0-9.]+)\s+(-?[0-9.]+) [v^] (\S+) \((\S+)\)$', line)
            if match and slack is None:
                data.append((float(match.group(1)), match.group(3), match.group(4)))
            if line.strip().endswith('data arrival time'):
                break
        match = re.search(r'^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)', block, re.M)
        if not match or not data:
            sys.exit('cannot parse the path of ' + lines[0])
        slack = float(match.group(1))
        endpoint, master = data[-1][1], data[-1][2]
        pin = endpoint.rsplit('/', 1)[-1]
        if master.startswith('fakeram'):
            kind = 'SRAM pin'
        elif master == 'output':
            kind = 'output port'
        elif master.startswith('SDF') and pin == 'SI':
            kind = 'scan input (SI)'
        elif master.startswith('SDF') and pin == 'SE':
            kind = 'scan enable (SE)'
        else:
            kind = 'register data'
        if 'input port' in lines[0]:
            kind += ', from an input'
        hold = sum(delay for delay, name, cell in data if re.match(r'hold[0-9]+/', name))
        buffers = sum(1 for delay, name, cell in data if re.match(r'hold[0-9]+/', name))
        yield endpoint, kind, slack, hold, buffers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('report')
    parser.add_argument('--margins', default='0,3,5,10')
    args = parser.parse_args()
    margins = [float(value) for value in args.margins.split(',')]
    rows = collections.defaultdict(list)
    for endpoint, kind, slack, hold, buffers in paths(args.report):
        if buffers:
            rows[kind].append((slack, slack - hold, buffers))
    print('kind\tendpoints\tbuffers\tslack now (min)\twithout (min)\t' +
          '\t'.join(f'without < {margin:g}' for margin in margins))
    for kind, values in sorted(rows.items()):
        print(f'{kind}\t{len(values)}\t{sum(value[2] for value in values)}\t{min(value[0] for value in values):.1f}'
              f'\t{min(value[1] for value in values):.1f}\t' +
              '\t'.join(str(sum(1 for value in values if value[1] < margin)) for margin in margins))


if __name__ == '__main__':
    main()
