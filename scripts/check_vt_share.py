#!/usr/bin/env python3
"""Share of SLVT cells in a netlist, against the specification's limit of 35%."""
import re
import sys

LIMIT_PCT = 35.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(R|L|SL|SRAM))\s+\S+\s*\(")

netlist = sys.argv[1]
counts = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
with open(netlist) as source:
    for line in source:
        match = INSTANCE.match(line)
        if match and not PHYSICAL.match(match.group(1)):
            counts[match.group(2)] += 1

total = sum(counts.values())
if total == 0:
    print(f"check_vt_share: no ASAP7 cells found in {netlist}")
    sys.exit(1)
share = 100.0 * counts["SL"] / total
print(f"cells {total}: RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}, SRAM {counts['SRAM']}")
print(f"FIGURE slvt_share_pct {share:.2f}")
if share > LIMIT_PCT:
    print(f"check_vt_share: SLVT share {share:.2f}% is above {LIMIT_PCT}%")
    sys.exit(1)
