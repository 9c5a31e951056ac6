import sys

from def_reader import Layout, kit_sizes

# REGIONS
# Vertical bands of the core at and between the SRAM groups, west to east, found from the macros' own
# positions; each band's utilization counts the standard cells whose origin lies in it.
layout = Layout(sys.argv[1])
sizes = kit_sizes()
x0, y0, x1, y1 = layout.core()
macros = {name: cell for name, cell in layout.cells.items() if cell[0].startswith("fakeram")}
if not macros:
    sys.exit("FAIL: no SRAM macro in the layout")

groups = {}
for name, (master, _, x, _, _) in macros.items():
    unit = name.split(".")[0]
    width = sizes[master][0]
    low, high = groups.get(unit, (x, x + width))
    groups[unit] = (min(low, x), max(high, x + width))

names = {"u_re_delay": "RE delay", "u_reports": "correlation buffer", "u_soft_path": "soft bits", "u_polar": "path memories"}
order = sorted(groups.items(), key=lambda item: item[1][0])
bands = [("west strip", x0, order[0][1][0])]
for index, (unit, (low, high)) in enumerate(order):
    bands.append((f"{names.get(unit, unit)} column, above and below", low, high))
    following = order[index + 1][1][0] if index + 1 < len(order) else x1
    label = f"after {names.get(unit, unit)}" if index + 1 < len(order) else "east strip"
    if following > high:
        bands.append((label, high, following))

print("band, x from um, x to um, cell area um2, free area um2, utilization %")
for label, low, high in bands:
    area = 0.0
    for name, (master, status, x, y, _) in layout.cells.items():
        if master.startswith("fakeram") or master.startswith("TAPCELL") or low > x or x >= high:
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        area += width * height
    free = (high - low) * (y1 - y0)
    for master, _, x, y, _ in macros.values():
        width, height = sizes[master]
        overlap = max(0.0, min(high, x + width) - max(low, x))
        free -= overlap * height
    print(f"{label}, {low:.1f}, {high:.1f}, {area:.0f}, {free:.0f}, {100.0 * area / free:.1f}")
