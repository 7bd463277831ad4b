#!/usr/bin/env python3
"""Cells that the layout flow added, by class, from the listing of scripts/added_cells.tcl."""
import argparse
import collections
import re
import sys


def classify(name, stage, master, source, ends):
    prefix = re.match(r'[A-Za-z_]*', name).group(0)
    kinds = {end.split(':')[0] + (':' + end.split(':')[1] if end.startswith('flop') else '')
             for end in ends.split(',') if end}
    if prefix == 'hold':
        if source.startswith('port:'):
            return f'hold, input port to register ({stage})'
        if 'sram' in kinds:
            return f'hold, into SRAM pins ({stage})'
        if kinds == {'flop:SI'}:
            return f'hold, scan stitching ({stage})'
        return f'hold, register to register ({stage})'
    if prefix.startswith('clk'):
        return 'clock tree'
    if prefix == 'rebuffer':
        if source.startswith('port:scan_en'):
            return 'scan enable tree'
        return f'fan-out trees ({stage})'
    if prefix == 'load_slew':
        return 'repair_design, max slew'
    if prefix in ('input', 'output'):
        return 'port buffers'
    if master.startswith('TIE'):
        return 'tie cells'
    if prefix == 'remap':
        return 'logic rebuilt by timing repair'
    sys.exit(f'no class for {name} ({master})')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('listings', nargs='+', help='LABEL=FILE.tsv')
    parser.add_argument('--removed', nargs='*', default=[], help='LABEL=COUNT of design cells that remapping replaced')
    args = parser.parse_args()
    tables = {}
    for item in args.listings:
        label, path = item.split('=', 1)
        counts = collections.Counter()
        for line in open(path):
            name, stage, master, loads, source, ends = line.rstrip('\n').split('\t')
            counts[classify(name, stage, master, source, ends)] += 1
        tables[label] = counts
    removed = dict(item.split('=') for item in args.removed)
    classes = sorted({key for counts in tables.values() for key in counts})
    labels = list(tables)
    width = max(len(key) for key in classes )
    columns = [max(8, len(label)) for label in labels]
    rule = '=' * width + '  ' + '  '.join('=' * column for column in columns)
    print(rule)
    print('Class'.ljust(width) + '  ' + '  '.join(label.rjust(column) for label, column in zip(labels, columns)))
    print(rule)
    for key in classes:
        print(key.ljust(width) + '  ' + '  '.join(str(tables[label][key]).rjust(column)
                                                  for label, column in zip(labels, columns)))
    print('total added'.ljust(width) + '  ' + '  '.join(
        str(sum(tables[label].values())).rjust(column) for label, column in zip(labels, columns)))
    if removed:
        print('design cells removed'.ljust(width) + '  ' + '  '.join(
            str(removed.get(label, 0)).rjust(column) for label, column in zip(labels, columns)))
        print('net added'.ljust(width) + '  ' + '  '.join(
            str(sum(tables[label].values()) - int(removed.get(label, 0))).rjust(column)
            for label, column in zip(labels, columns)))
    print(rule)


if __name__ == '__main__':
    main()
