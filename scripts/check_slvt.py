import re
import sys

LIMIT = 25.0
flavors = {"R": 0, "L": 0, "SL": 0}
with open(sys.argv[1]) as netlist:
    for line in netlist:
        found = re.match(r"\s*\S+_ASAP7_75t_(R|L|SL)\s", line)
        if found:
            flavors[found.group(1)] += 1
total = sum(flavors.values())
share = 100.0 * flavors["SL"] / total if total else 0.0
print(f"cells {total}: RVT {flavors['R']}, LVT {flavors['L']}, SLVT {flavors['SL']} ({share:.1f}%)")
if not total or share > LIMIT:
    print(f"FAIL: SLVT share {share:.1f}% is over {LIMIT}%")
    sys.exit(1)
print("PASS: SLVT share")
