#!/usr/bin/env python3
"""Writes broken copies of the hand-off views that the hand-off check must refuse."""
import re
import sys
from pathlib import Path

views = Path(sys.argv[1])
folder = Path(sys.argv[2])


def copy_with(case, name, text, expect):
    """A folder of links to the good views, with one file replaced."""
    target = folder / case
    target.mkdir(parents=True, exist_ok=True)
    for view in views.iterdir():
        if view.is_file():
            link = target / view.name
            link.unlink(missing_ok=True)
            if view.name != name:
                link.symlink_to(view.resolve())
    (target / name).write_text(text)
    (folder / f'{case}.expect').write_text(expect + '\n')


# The FF model without its upd_ready pin
model = (views / 'tfe_ff.lib').read_text()
start = model.find('pin("upd_ready") {')
if start < 0:
    sys.exit('upd_ready not found in tfe_ff.lib')
depth = 0
for end in range(start, len(model)):
    if model[end] == '{':
        depth += 1
    elif model[end] == '}':
        depth -= 1
        if depth == 0:
            break
copy_with('lib_pin', 'tfe_ff.lib', model[:start] + model[end + 1:], 'lib ff: 1 ports missing')

# An abstract one row taller than the die
abstract = (views / 'tfe.lef').read_text()
abstract, count = re.subn(r'SIZE (\S+) BY 151\.2 ;', r'SIZE \1 BY 151.47 ;', abstract)
if count != 1:
    sys.exit('SIZE of tfe not found in tfe.lef')
copy_with('lef_size', 'tfe.lef', abstract, 'lef: size')
