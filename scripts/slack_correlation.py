#!/usr/bin/env python3
"""Flow slack against sign-off slack on the same endpoints, matched by pin name."""
import argparse
import re
import sys


def flow_slacks(path):
    slacks = {}
    pattern = re.compile(r'^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((MET|VIOLATED)\)$')
    port = re.compile(r'^(\S+) \(output\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((MET|VIOLATED)\)$')
    with open(path) as lines:
        for line in lines:
            line = line.strip()
            match = pattern.match(line) or port.match(line)
            if match:
                slacks[match.group(1).replace('\\', '')] = float(match.group(2))
            elif re.search(r'\((MET|VIOLATED)\)$', line):
                sys.exit(f'cannot parse the endpoint line: {line}')
    if not slacks:
        sys.exit(f'no endpoints in {path}')
    return slacks


def signoff_slacks(path, delay):
    slacks = {}
    with open(path) as lines:
        for line in lines:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'slack' and fields[1] == delay:
                slack = float(fields[4]) * 1000
                slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
    if not slacks:
        sys.exit(f'no {delay} slacks in {path}')
    return slacks


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(round(fraction * (len(ordered) - 1))))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--signoff', required=True, help='sign-off sta.tsv of one mode and corner')
    parser.add_argument('--delay', choices=['max', 'min'], required=True)
    parser.add_argument('--count', type=int, default=2000)
    parser.add_argument('--label', default='')
    parser.add_argument('stages', nargs='+', help='STAGE=FILE.end')
    args = parser.parse_args()

    signoff = signoff_slacks(args.signoff, args.delay)
    worst = sorted(signoff, key=signoff.get)[:args.count]
    for item in args.stages:
        stage, path = item.split('=', 1)
        flow = flow_slacks(path)
        missing = [pin for pin in worst if pin not in flow]
        if len(missing) > args.count // 100:
            sys.exit(f'{stage}: {len(missing)} of {len(worst)} sign-off endpoints are not in {path}, first {missing[0]}')
        # flow minus sign-off: positive where the flow was optimistic
        optimism = [flow[pin] - signoff[pin] for pin in worst if pin in flow]
        mean = sum(optimism) / len(optimism)
        worst_pin = max((pin for pin in worst if pin in flow), key=lambda pin: flow[pin] - signoff[pin])
        print(f'{args.label}\t{stage}\t{len(optimism)}\t{len(missing)}\t{mean:.1f}\t{percentile(optimism, 0.95):.1f}'
              f'\t{percentile(optimism, 0.99):.1f}\t{max(optimism):.1f}\t{min(optimism):.1f}'
              f'\t{min(flow.values()):.1f}\t{signoff[worst[0]]:.1f}\t{worst_pin}')


if __name__ == '__main__':
    main()
