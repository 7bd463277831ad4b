#!/usr/bin/env python3
"""Writes copies of an abstract with one signal pin and one supply strap moved."""
import re
import sys

source, folder = sys.argv[1:3]
text = open(source).read()


def move_first_rect(text, pin_use, dx, dy):
    pin = re.search(r'^\s*PIN \S+\s*$\s*DIRECTION \S+ ;\s*USE ' + pin_use + r' ;.*?RECT\s+(\S+) (\S+) (\S+) (\S+) ;',
                    text, re.S | re.M)
    if not pin:
        sys.exit(f'{source}: no pin of use {pin_use}')
    x0, y0, x1, y1 = (float(value) for value in pin.groups())
    moved = f'RECT  {x0 + dx:.3f} {y0 + dy:.3f} {x1 + dx:.3f} {y1 + dy:.3f} ;'
    start, end = pin.start(1) - len('RECT  '), pin.end(4) + len(' ;')
    if text[start:start + 4] != 'RECT':
        start = text.rfind('RECT', 0, pin.start(1))
    return text[:start] + moved + text[end:]


open(f'{folder}/pin_moved.lef', 'w').write(move_first_rect(text, 'SIGNAL', 0.0, 0.096))
open(f'{folder}/strap_moved.lef', 'w').write(move_first_rect(text, 'POWER', -0.1, 0.0))
