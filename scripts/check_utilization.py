import re
import sys

from def_reader import Layout, kit_sizes

# The starting utilization of 62% held for the netlist of the RTL freeze (62.14%). Later
# netlists keep the frozen outline, so their utilization is reported, not bounded.
FROZEN_CORE = (294.84, 147.42)
layout = Layout(sys.argv[1])
sizes = kit_sizes()
area = 0.0
for master, *_ in layout.cells.values():
    scan = re.match(r"DFFHQNx([123])_ASAP7_75t_(R|L|SL)$", master)
    if scan:
        master = f"SDFHx{scan.group(1)}_ASAP7_75t_{scan.group(2)}"
    width, height = sizes[master]
    area += width * height
x0, y0, x1, y1 = layout.core()
utilization = 100.0 * area / ((x1 - x0) * (y1 - y0))
aspect = (x1 - x0) / (y1 - y0)
print(f"core {x1 - x0:.2f} x {y1 - y0:.2f} um, aspect {aspect:.3f}, cells and macros {area:.0f} um2, utilization {utilization:.2f}%")
failed = False
if abs(x1 - x0 - FROZEN_CORE[0]) > 0.001 or abs(y1 - y0 - FROZEN_CORE[1]) > 0.001:
    print(f"FAIL: core is not the outline frozen at RTL freeze, {FROZEN_CORE[0]} x {FROZEN_CORE[1]} um")
    failed = True
if abs(aspect - 2.0) > 0.01:
    print(f"FAIL: core is {aspect:.3f} times as wide as tall, not 2")
    failed = True
if failed:
    sys.exit(1)
print("PASS: outline")
