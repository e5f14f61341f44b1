#!/usr/bin/env python3
import collections
import os
import re
import sys

import netlist

LIMIT = 32.0

path = os.environ.get("NETLIST", "")
if not os.path.isfile(path):
    print(f"slvt_share: FAIL no such file '{path}'")
    sys.exit(1)

# physical cells carry no logic and are left out
counts = collections.Counter()
for cell, _ in netlist.read(path).values():
    flavour = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
    if flavour and not re.match(r"(TAPCELL|FILLER|DECAP)", cell):
        counts[flavour[1]] += 1
total = sum(counts.values())
if total == 0:
    print(f"slvt_share: FAIL no standard cells in {path}")
    sys.exit(1)

share = 100.0 * counts["SL"] / total
print(f"cells {total}: LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}")
verdict = "PASS" if share <= LIMIT else "FAIL"
print(f"slvt_share: {verdict} {share:.1f}% SLVT of {total} standard cells (target: at most {LIMIT:.0f}%)")
sys.exit(verdict != "PASS")
