#!/usr/bin/env python3
"""usage: python3 tests/cases/supply_wiring_faults.py ROUTED_DEF OUTPUT"""

# the first M5 strap of VDD moves by 0.1 um, and the first via of VSS down to an M1 rail goes

import re
import sys

if len(sys.argv) != 3:
    print(__doc__.strip().splitlines()[0])
    sys.exit(2)
try:
    source = open(sys.argv[1])
except OSError:
    print(f"supply_wiring_faults: cannot read {sys.argv[1]}")
    sys.exit(1)

net = None
moved = dropped = ""
with source, open(sys.argv[2], "w") as copy:
    in_special = False
    for line in source:
        if line.startswith("SPECIALNETS"):
            in_special = True
        elif line.startswith("END SPECIALNETS"):
            in_special = False
        elif in_special:
            name = re.match(r"\s+- (\w+)", line)
            if name:
                net = name.group(1)
            if net == "VDD" and not moved and re.match(r"\s+NEW M5 \d+ \+ SHAPE STRIPE \(", line):
                line = re.sub(r"\( (-?\d+) ", lambda m: f"( {int(m.group(1)) + 100} ", line)
                moved = line.strip()
            rail_via = re.match(r"(\s+NEW M1 0 \+ SHAPE FOLLOWPIN \( [-\d]+ [-\d]+ \) )(\w+)( ;)?$", line)
            if net == "VSS" and not dropped and rail_via and not rail_via.group(3):
                dropped = line.strip()
                continue
        copy.write(line)

if not moved or not dropped:
    print(f"supply_wiring_faults: found no M5 strap of VDD or no rail via of VSS in {sys.argv[1]}")
    sys.exit(1)
print(f"supply_wiring_faults: moved '{moved}', left out '{dropped}'")
