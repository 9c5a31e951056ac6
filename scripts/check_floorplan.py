import re
import sys

from def_reader import Layout, kit_sizes

layout = Layout(sys.argv[1])
chains_report = sys.argv[2]
settings = open("flow/settings.tcl").read()
sizes = kit_sizes()
failures = []


def setting(name):
    return re.search(rf"^set {name} (\S+)", settings, re.M).group(1)


# OUTLINE AND SETTINGS
x0, y0, x1, y1 = layout.die
if abs((x1 - x0) / (y1 - y0) - 2.0) > 0.02:
    failures.append(f"die is {(x1 - x0) / (y1 - y0):.3f} times as wide as tall")
if float(setting("utilization")) != 0.62 or float(setting("aspect_ratio")) != 2.0:
    failures.append("settings change the starting utilization or the aspect ratio")

# ROUTING LAYERS
top_signal = int(setting("signal_layers").split("-")[1][1:])
top_clock = int(setting("clock_layers").split("-")[1][1:])
if max(top_signal, top_clock) > 7:
    failures.append("settings route signals above M7")
for net, layers in layout.wire_layers.items():
    if any(int(layer[1:]) > 7 for layer in layers):
        failures.append(f"net {net} is routed on {sorted(layers)}")
        break

# SUPPLY LAYERS
# The supply uses M8 and M9. On M3 to M7 it has only the landing metal of its via stacks.
for net in ("VDD", "VSS"):
    if net not in layout.supply_wires:
        failures.append(f"no supply wiring for {net}")
        continue
    for (layer, shape), count in sorted(layout.supply_wires[net].items()):
        if layer in ("M3", "M4", "M5", "M6", "M7"):
            failures.append(f"{net} has {count} wires on {layer} ({shape or 'no shape'}) that are not vias")

# MACROS: ORIENTATION AND KEEP-OUTS
halo = float(setting("macro_halo"))
facing = {"u_re_delay": ("FN", "FN"), "u_reports": ("N", "FN"), "u_soft_path": ("N", "FN"), "u_polar": ("FN", "N")}
macros = {name: cell for name, cell in layout.cells.items() if cell[0].startswith("fakeram")}
if len(macros) != 19:
    failures.append(f"{len(macros)} macros, not 19")
for unit, (west, east) in facing.items():
    group = {name: cell for name, cell in macros.items() if name.startswith(unit + ".")}
    if not group:
        failures.append(f"no macros under {unit}")
        continue
    middle = sum(cell[2] for cell in group.values()) / len(group)
    for name, (master, status, x, y, orient) in group.items():
        wanted = west if x <= middle else east
        if orient != wanted:
            failures.append(f"{name} faces {orient}, not {wanted}")
boxes = []
for name, (master, status, x, y, orient) in macros.items():
    width, height = sizes[master]
    boxes.append((x - halo + 0.001, y - halo + 0.001, x + width + halo - 0.001, y + height + halo - 0.001))
for name, (master, status, x, y, orient) in layout.cells.items():
    if master.startswith("fakeram"):
        continue
    width, height = sizes.get(master, (0.0, 0.0))
    for bx0, by0, bx1, by1 in boxes:
        if x < bx1 and x + width > bx0 and y < by1 and y + height > by0:
            failures.append(f"{name} lies in a macro keep-out")
            break

# PINS BY EDGE AND LAYER
middle_y = (y0 + y1) / 2
for name, (layer, x, y) in layout.pins.items():
    base = name.split("[")[0]
    if base.startswith(("s_re_", "s_llr_")):
        edge, layers = x <= x0 + 1, ("M4", "M6")
        half = y >= middle_y if base.startswith("s_re_") else y < middle_y
    elif base.startswith(("m_fwd_", "m_rpt_")):
        edge, layers = x >= x1 - 1, ("M4", "M6")
        half = y >= middle_y if base.startswith("m_fwd_") else y < middle_y
    elif base.startswith("ring_"):
        edge, layers, half = y <= y0 + 1, ("M5", "M7"), True
    elif base in ("clk", "rst_n", "scan_en", "scan_in", "scan_out"):
        edge, layers, half = y >= y1 - 1, ("M5", "M7"), True
    elif base in ("VDD", "VSS"):
        continue
    else:
        failures.append(f"pin {name} belongs to no edge")
        continue
    if not (edge and half) or layer not in layers:
        failures.append(f"pin {name} is on {layer} at ({x:.2f}, {y:.2f})")
for name, (layer, x, y) in layout.pins.items():
    if name.startswith("m_fwd_"):
        source = layout.pins.get(name.replace("m_fwd_", "s_re_"))
        if source is None or abs(source[2] - y) > 0.001 or source[0] != layer:
            failures.append(f"pin {name} is not level with its input pin")

# SCAN CHAINS
lengths = {}
for line in open(chains_report):
    found = re.match(r"chain (\d+): (\d+) flops, first (\S+), last (\S+)", line)
    if found:
        lengths[int(found.group(1))] = int(found.group(2))
        if re.search(r"\.stage1(\$|$)", found.group(4)):
            failures.append(f"chain {found.group(1)} ends on a synchronizer's first stage")
core = [lengths.get(chain, 0) for chain in range(15)]
if sorted(lengths) != list(range(16)):
    failures.append(f"chains {sorted(lengths)}, not 0 to 15")
elif max(core) - min(core) > 1 or lengths[15] == 0:
    failures.append(f"chains are not balanced: {core}, ring chain {lengths[15]}")
scan_flops = sum(1 for cell in layout.cells.values() if cell[0].startswith("SDFH"))
if scan_flops != sum(lengths.values()):
    failures.append(f"{scan_flops} scan flops in the layout, {sum(lengths.values())} in the chains")
plain_flops = sum(1 for cell in layout.cells.values() if re.match(r"DFF", cell[0]))
if plain_flops:
    failures.append(f"{plain_flops} flops have no scan input")

print(f"die {x1 - x0:.2f} x {y1 - y0:.2f} um, {len(macros)} macros, {len(layout.pins)} pins, "
      f"{scan_flops} scan flops in {len(lengths)} chains ({min(core)} to {max(core)}, ring {lengths.get(15, 0)})")
for failure in failures[:20]:
    print("FAIL:", failure)
if failures:
    sys.exit(1)
print("PASS: floorplan and scan")
