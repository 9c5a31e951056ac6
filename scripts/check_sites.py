import csv
import math
import sys

from def_reader import Layout

LIMIT = 1.0
layout = Layout(sys.argv[1])
worst = 0.0
missing = []
far = []
with open(sys.argv[2]) as plan:
    rows = list(csv.DictReader(plan))
for row in rows:
    cell = layout.cells.get(row["instance"])
    if cell is None:
        missing.append(row["instance"])
        continue
    distance = math.hypot(cell[2] - float(row["x_um"]), cell[3] - float(row["y_um"]))
    worst = max(worst, distance)
    if distance > LIMIT:
        far.append((distance, row["instance"]))
print(f"scripted registers {len(rows)}, worst displacement {worst:.3f} um")
for distance, name in sorted(far, reverse=True)[:10]:
    print(f"FAIL: {name} is {distance:.3f} um from its site")
for name in missing[:10]:
    print(f"FAIL: {name} is not in the layout")
if far or missing or not rows:
    sys.exit(1)
print("PASS: scripted register sites")
