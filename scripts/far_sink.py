"""Copy a placed DEF with one flop of the west end moved to the east edge."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
east = int(die.group(3)) - 20 * units

flop = re.compile(r"^(    - (\S+) SDFH\S+ .*?PLACED \( )(\d+) (\d+)( \) \S+ ;)$", re.M)
for match in flop.finditer(text):
    if int(match.group(3)) < 30 * units:
        moved = f"{match.group(1)}{east} {match.group(4)}{match.group(5)}"
        open(target, "w").write(text[:match.start()] + moved + text[match.end():])
        print(f"moved {match.group(2)} from x = {int(match.group(3)) / units:.1f} um to {east / units:.1f} um")
        break
else:
    sys.exit(f"{source} has no flop in its west 30 um")
