import math
import re
import sys

from def_reader import Layout

PITCH = 40.0
layout = Layout(sys.argv[1])
x0, y0, x1, y1 = layout.core()
straps = {"VDD": set(), "VSS": set()}
net = None
with open(sys.argv[1]) as def_file:
    inside = False
    for line in def_file:
        if line.startswith("SPECIALNETS"):
            inside = True
        elif line.startswith("END SPECIALNETS"):
            inside = False
        if not inside:
            continue
        named = re.match(r"\s*-\s+(\S+)", line)
        if named:
            net = named.group(1)
        found = re.search(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( \d+ (\d+) \)", line)
        if found and net in straps:
            x, bottom, top = (float(value) / layout.units for value in found.groups())
            if top - bottom > 0.9 * (y1 - y0):
                straps[net].add(x)

def centred(low, high, most):
    count = math.ceil((high - low) / most)
    step = (high - low) / count
    return [low + step / 2 + i * step for i in range(count)]


# Rows of points no more than 40 um apart and centred in the core. Columns are aimed no more
# than 32 um apart and moved to the nearest strap of the net, which is never more than 4 um
# away, so they stay within 40 um.
rows = [round(y, 3) for y in centred(y0, y1, PITCH)]

# With a net and a voltage, the same points, each under a 10 um pad, as a source file for the
# layout tool's own IR estimate.
for name in ("VDD", "VSS"):
    if not straps[name]:
        sys.exit(f"{name}: no full-height M9 straps")
    columns = sorted({min(straps[name], key=lambda x: abs(x - aim)) for aim in centred(x0, x1, PITCH - 8.0)})
    gaps = [b - a for a, b in zip(columns, columns[1:])]
    if max(gaps, default=0.0) > PITCH + 0.001:
        sys.exit(f"{name}: feed points {max(gaps):.2f} um apart")
    if len(sys.argv) > 3:
        if name == sys.argv[2]:
            for x in columns:
                for y in rows:
                    print(f"{x:.3f}, {y:.3f}, 10, {sys.argv[3]}")
        continue
    points = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x in columns for y in rows)
    print(f"sources.{name} = [{points}]")
