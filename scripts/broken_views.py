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


def group(text, head, start=0):
    """Start and end of the braced group that begins with head."""
    begin = text.find(head, start)
    if begin < 0:
        sys.exit(f'{head} not found')
    depth = 0
    for end in range(begin, len(text)):
        if text[end] == '{':
            depth += 1
        elif text[end] == '}':
            depth -= 1
            if depth == 0:
                return begin, end + 1
    sys.exit(f'{head} is not closed')


def slower_arc(model, port, name):
    """The model with the late rising clock to output of one port 10% slower.
    The late arcs are the groups without an sdf_cond."""
    pin_start, pin_end = group(model, f'pin("{port}") {{')
    at = pin_start
    while True:
        timing_start, timing_end = group(model, 'timing() {', at)
        if timing_start > pin_end:
            sys.exit(f'no late timing group at {port} in {name}')
        if 'sdf_cond' not in model[timing_start:timing_end]:
            break
        at = timing_end
    table_start, table_end = group(model, 'cell_rise(', timing_start)
    table = model[table_start:table_end]
    values = re.search(r'values\((.*?)\);', table, re.S)
    scaled = re.sub(r'-?\d+(\.\d+)?', lambda number: f'{float(number[0]) * 1.1:.2f}', values[1])
    table = table[:values.start(1)] + scaled + table[values.end(1):]
    return model[:table_start] + table + model[table_end:]


# The func FF model without its upd_ready pin
model = (views / 'tfe_func_ff.lib').read_text()
start, end = group(model, 'pin("upd_ready") {')
copy_with('lib_pin', 'tfe_func_ff.lib', model[:start] + model[end:], 'lib func ff: 1 ports missing')

# The func FF model with upd_valid late, and the shift FF model with
# scan_out[3] late
copy_with('lib_arc', 'tfe_func_ff.lib', slower_arc(model, 'upd_valid', 'tfe_func_ff.lib'), 'model func ff upd_valid late')
shift_model = (views / 'tfe_shift_ff.lib').read_text()
copy_with('shift_arc', 'tfe_shift_ff.lib', slower_arc(shift_model, 'scan_out[3]', 'tfe_shift_ff.lib'),
          'model shift ff scan_out late')

# The shift FF model with scan_en's pin but none of its arcs
start, end = group(shift_model, 'pin("scan_en") {')
pin = shift_model[start:end]
arcs = 0
while 'timing() {' in pin:
    timing_start, timing_end = group(pin, 'timing() {')
    pin = pin[:timing_start] + pin[timing_end:]
    arcs += 1
if not arcs:
    sys.exit('no timing group at scan_en in tfe_shift_ff.lib')
copy_with('shift_scan_en', 'tfe_shift_ff.lib', shift_model[:start] + pin + shift_model[end:],
          'lib shift ff: no setup arc from clk_core to scan_en')

# An abstract one row (0.27 um) taller than the die
abstract = (views / 'tfe.lef').read_text()
size = re.search(r'SIZE (\S+) BY (\S+) ;', abstract)
if not size:
    sys.exit('SIZE of tfe not found in tfe.lef')
width, height = size[1], size[2]
taller = abstract[:size.start()] + f'SIZE {width} BY {float(height) + 0.27:g} ;' + abstract[size.end():]
copy_with('lef_size', 'tfe.lef', taller, 'lef: size')

# An abstract without its supply pins
unpowered, count = re.subn(r'\n  PIN (VDD|VSS)\n.*?\n  END \1(?=\n)', '', abstract, flags=re.S)
if count != 2:
    sys.exit('PIN VDD and PIN VSS not found in tfe.lef')
copy_with('lef_pg', 'tfe.lef', unpowered, 'supply VDD: the abstract has no pin VDD')

# An abstract with M9 blocked over the supply pins too
blocked, count = re.subn(r'(\n    LAYER M9 ;\n)(     RECT [^\n]*\n)+', rf'\1     RECT  0 0 {width} {height} ;\n', abstract)
if count != 1:
    sys.exit('M9 obstruction not found in tfe.lef')
copy_with('lef_obs', 'tfe.lef', blocked, 'supply: M9 obstruction covers')
