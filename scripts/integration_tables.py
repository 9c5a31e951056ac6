import argparse
import json
import re
import shlex
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNER_SUPPLY = {"SS": ("SS", 0.63, 100), "TT": ("TT", 0.70, 25), "FF": ("FF", 0.77, 0)}
CORNERS = ("ss", "tt", "ff")

parser = argparse.ArgumentParser()
parser.add_argument("build", help="build folder of one layout, such as build/eridanus")
parser.add_argument("--signoff", required=True, help="output folder of the sign-off command on the same layout")
parser.add_argument("--run", required=True, help="name of the run, printed with every table")
arguments = parser.parse_args()
build = Path(arguments.build)
signoff = Path(arguments.signoff)
run = arguments.run
output = []


def emit(line=""):
    output.append(line)


def table(name, caption, header, rows):
    emit(f".. begin {name}")
    emit()
    emit(f".. list-table:: {caption}")
    emit("   :header-rows: 1")
    emit()
    for row in [header] + rows:
        for index, cell in enumerate(row):
            prefix = "   * - " if index == 0 else "     - "
            emit(f"{prefix}{cell}".rstrip())
    emit()
    emit(f".. end {name}")
    emit()


def fail(text):
    sys.exit(f"integration_tables: {text}")


def read(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text()


def number(value, digits=1):
    return f"{value:,.{digits}f}"


# ABSTRACT: PINS, SUPPLY STRAPS AND OBSTRUCTIONS
lef_text = read(build / "views" / "eridanus.lef")
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef_text, re.M)
die_width, die_height = float(size.group(1)), float(size.group(2))
pins = {}
for block in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", lef_text, re.M | re.S):
    name, body = block.groups()
    use = re.search(r"USE (\S+) ;", body)
    shapes = []
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.append((layer, *(float(word) for word in words[1:5])))
    pins[name] = (use.group(1) if use else "SIGNAL", shapes)
obstructions = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", lef_text, re.M | re.S)
obstructed = {}
if obstructions:
    layer = None
    for line in obstructions.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(word) for word in words[1:5])
            obstructed[layer] = obstructed.get(layer, 0.0) + (x1 - x0) * (y1 - y0)


def centre(shape):
    layer, x0, y0, x1, y1 = shape
    return layer, (x0 + x1) / 2, (y0 + y1) / 2


def edge_of(shape):
    layer, x, y = centre(shape)
    gaps = {"west": x, "east": die_width - x, "south": y, "north": die_height - y}
    return min(gaps, key=gaps.get)


signals = {name: shapes[0] for name, (use, shapes) in pins.items() if use == "SIGNAL" and shapes}
if not signals:
    fail("the abstract has no signal pins")


def bit_order(name):
    found = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (found.group(1), int(found.group(2))) if found else (name, -1)


GROUPS = [
    ("RE input", r"s_re_.*"),
    ("RE forward", r"m_fwd_.*"),
    ("LLR input", r"s_llr_.*"),
    ("reports", r"m_rpt_.*"),
    ("register ring", r"ring_(in|out).*"),
    ("ring clock and reset", r"ring_(clk|rst_n)"),
    ("scan inputs", r"scan_in\[\d+\]"),
    ("scan outputs", r"scan_out\[\d+\]"),
    ("core clock, reset, shift enable", r"clk|rst_n|scan_en"),
]
rows = []
grouped = set()
for label, pattern in GROUPS:
    names = sorted((name for name in signals if re.fullmatch(pattern, name)), key=bit_order)
    if not names:
        continue
    grouped.update(names)
    edges = sorted({edge_of(signals[name]) for name in names})
    layers = sorted({signals[name][0] for name in names})
    along = []
    for name in names:
        layer, x, y = centre(signals[name])
        along.append(y if edges[0] in ("west", "east") else x)
    axis = "y" if edges[0] in ("west", "east") else "x"
    pitch = (max(along) - min(along)) / (len(along) - 1) if len(along) > 1 else 0.0
    rows.append([label, ", ".join(edges), str(len(names)), ", ".join(layers),
                 f"{axis} {min(along):.3f} to {max(along):.3f}", f"{pitch:.3f}" if len(names) > 1 else ""])
left = sorted(set(signals) - grouped)
if left:
    rows.append(["other", "", str(len(left)), "", ", ".join(left), ""])
table("pins", f"Signal pins by edge, positions in um from the die origin ({run})",
      ["ports", "edge", "pins", "layers", "span of pin centres", "mean pitch"], rows)

rows = []
for name in ("clk", "rst_n", "scan_en", "ring_clk", "ring_rst_n"):
    if name in signals:
        layer, x, y = centre(signals[name])
        rows.append([f"``{name}``", edge_of(signals[name]), layer, f"{x:.3f}", f"{y:.3f}"])
table("clock-pins", f"Clock, reset and shift enable pins, centres in um ({run})",
      ["pin", "edge", "layer", "x", "y"], rows)

# Each forward pin must sit at the height and on the layer of its RE input pin.
level = 0
offsets = []
forward = [name for name in signals if name.startswith("m_fwd_")]
for name in forward:
    source = "s_re_" + name[len("m_fwd_"):]
    if source not in signals:
        continue
    out_layer, _, out_y = centre(signals[name])
    in_layer, _, in_y = centre(signals[source])
    offsets.append(abs(out_y - in_y))
    if out_layer == in_layer and abs(out_y - in_y) < 0.0005 and edge_of(signals[name]) == "east" \
            and edge_of(signals[source]) == "west":
        level += 1
table("forward-pins", f"Forward pins against their RE input pins ({run})",
      ["forward pins", "with an RE pin of the same name", "on the east edge level with it, same layer",
       "largest height difference (um)"],
      [[str(len(forward)), str(len(offsets)), str(level), f"{max(offsets, default=0.0):.3f}"]])

rows = []
for name, (use, shapes) in pins.items():
    if use not in ("POWER", "GROUND"):
        continue
    for layer in sorted({shape[0] for shape in shapes}):
        straps = sorted((shape for shape in shapes if shape[0] == layer), key=lambda shape: shape[1])
        widths = sorted({round(shape[3] - shape[1], 3) for shape in straps})
        lefts = [shape[1] for shape in straps]
        pitch = (lefts[-1] - lefts[0]) / (len(lefts) - 1) if len(lefts) > 1 else 0.0
        rows.append([name, layer, str(len(straps)), ", ".join(f"{w:.3f}" for w in widths), f"{pitch:.3f}",
                     f"{min(s[1] for s in straps):.3f} to {max(s[3] for s in straps):.3f}",
                     f"{min(s[2] for s in straps):.3f} to {max(s[4] for s in straps):.3f}"])
if not rows:
    fail("the abstract has no supply pins")
table("supply-pins", f"Supply pins of the abstract, um ({run})",
      ["net", "layer", "straps", "width", "pitch", "x", "y"], rows)

shares = {}
for layer, area in obstructed.items():
    shares.setdefault(f"{100.0 * area / (die_width * die_height):.0f}%", []).append(layer)
rows = [[", ".join(layers), share] for share, layers in shares.items()]
table("obstructions", f"Obstructions of the abstract, share of the die ({run})", ["layers", "obstructed"], rows)

# FEED POINTS OF THE SIGN-OFF IR CHECK
configuration = tomllib.loads(read(ROOT / "signoff" / "eridanus.toml"))
rows = []
for net, points in configuration.get("power", {}).get("sources", {}).items():
    columns = sorted({point[1] for point in points})
    lines = sorted({point[2] for point in points})
    column_gap = max((b - a for a, b in zip(columns, columns[1:])), default=0.0)
    line_gap = max((b - a for a, b in zip(lines, lines[1:])), default=0.0)
    layers = sorted({point[0] for point in points})
    rows.append([net, ", ".join(layers), str(len(points)), f"{len(columns)} x {len(lines)}",
                 f"{column_gap:.1f}", f"{line_gap:.1f}"])
table("feed-points", "Feed points of the sign-off IR check (``[power]`` of the sign-off configuration)",
      ["net", "layer", "points", "columns x rows", "largest gap in x (um)", "largest gap in y (um)"], rows)

# CLOCK TREES
rows = []
offsets = []
for corner in CORNERS:
    text = read(build / "reports" / f"clock_tree_{corner}.txt")
    for line in text.splitlines():
        found = re.match(r"(\S+)\s+all\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$", line)
        if found:
            clock, count, low, mean, high, skew, levels, slew = found.groups()
            rows.append([f"``{clock}``", corner.upper(), number(int(count), 0), low, mean, high, skew,
                         levels.replace("-", " to "), slew])
        found = re.match(r"(\S+)\s+port registers from the mean arrival of all sinks: at most (\S+)", line)
        if found:
            offsets.append([f"``{found.group(1)}``", corner.upper(), found.group(2)])
rows.sort(key=lambda row: row[0] != "``clk``")
table("clock-trees", f"Clock insertion delay at every clock pin, late arrivals with 5% derate, ps ({run})",
      ["clock", "corner", "clock pins", "min", "mean", "max", "skew", "buffer levels", "worst slew"], rows)
offsets.sort(key=lambda row: row[0] != "``clk``")
table("port-registers", f"Port registers, largest distance from the mean arrival of all clock pins, ps ({run})",
      ["clock", "corner", "largest distance"], offsets)

# PORT BUDGETS AS CONSTRAINED
# Reads the mode files and what they source, in order: port lists kept in variables, and the
# port delays with the clock whose mean arrival they count from.


def sdc_statements(path):
    statements = []
    for line in read(path).splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        sourced = re.fullmatch(r"source (constraints/\S+)", line)
        if sourced:
            statements += sdc_statements(ROOT / sourced.group(1))
        else:
            statements.append(line)
    return statements


def port_budgets(mode):
    variables = {}
    budgets = {}
    period = {}
    order = []
    for line in sdc_statements(ROOT / "constraints" / f"{mode}.sdc"):
        found = re.fullmatch(r"create_clock -name (\S+) -period (\S+) .*", line)
        if found:
            period[found.group(1)] = float(found.group(2))
            continue
        found = re.fullmatch(r"set (\w+) \[get_ports \{(.*)\}\]", line)
        if found:
            variables[found.group(1)] = found.group(2).split()
            continue
        found = re.fullmatch(r"set_(input|output)_delay \{\*\}\$(\w+) -(max|min) (\S+) (.*)", line)
        if not found:
            continue
        direction, reference, side, delay, target = found.groups()
        target = target.removeprefix("-add_delay ")
        clock = "ring_clk" if reference.startswith("ring") else "clk"
        named = re.fullmatch(r"\$(\w+)", target)
        ports = variables[named.group(1)] if named else re.fullmatch(r"\[get_ports \{?(.*?)\}?\]", target).group(1).split()
        key = (direction, clock, tuple(ports))
        if key not in budgets:
            order.append(key)
            budgets[key] = {}
        budgets[key][side] = float(delay)
    return [(key, budgets[key], period[key[1]]) for key in order]


def port_label(ports):
    stems = []
    for port in ports:
        stem = re.sub(r"\[[^\]]*\]$", "", port)
        if re.fullmatch(r"scan_(in|out)", stem):
            indices = sorted(int(index) for index in re.findall(rf"{stem}\[(\d+)\]", " ".join(ports)))
            stem = f"{stem}[{indices[0]}:{indices[-1]}]" if len(indices) > 1 else f"{stem}[{indices[0]}]"
        elif port.endswith("[*]"):
            stem = f"{stem}[*]"
        else:
            stem = port
        if stem not in stems:
            stems.append(stem)
    return ", ".join(f"``{stem}``" for stem in stems)


for mode in ("func", "shift"):
    rows = []
    for (direction, clock, ports), sides, period in port_budgets(mode):
        outside = sides.get("max", 0.0)
        inside = period - outside
        rows.append([port_label(ports), direction, f"``{clock}``", number(period), number(outside),
                     number(sides.get("min", 0.0)), number(inside)])
    table(f"budgets-{mode}", f"Port budgets of mode {mode} from ``constraints/{mode}.sdc``, ps from the mean clock arrival",
          ["ports", "direction", "clock", "period", "outside the block, most", "outside, least (hold)",
           "left to the block"], rows)

# SCAN CHAINS
# The polarity comes from the scan shift check's trace of the routed netlist, where it was run.
polarity = {}
traced = build / "checks" / "scan_shift" / "chains.txt"
if traced.is_file():
    for line in traced.read_text().splitlines():
        found = re.match(r"chain (\d+): \d+ flops, (inverted|same polarity)", line)
        if found:
            polarity[int(found.group(1))] = found.group(2)
rows = []
for line in read(build / "reports" / "scan_chains.txt").splitlines():
    found = re.match(r"chain (\d+): (\d+) flops", line)
    if not found:
        continue
    chain, flops = int(found.group(1)), int(found.group(2))
    clock = "ring_clk" if chain == 15 else "clk"
    position = []
    for port in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
        if port in signals:
            layer, x, y = centre(signals[port])
            position.append(f"{layer} x {x:.3f}")
        else:
            position.append("")
    rows.append([str(chain), f"``{clock}``", number(flops, 0), polarity.get(chain, "not traced"), *position])
if not rows:
    fail("no chains in the scan chain report")
table("scan-chains", f"Scan chains, scan pins on the north edge, x in um ({run})",
      ["chain", "clock", "flops", "``scan_out`` against ``scan_in``", "``scan_in`` pin", "``scan_out`` pin"], rows)

# STATIC IR DROP


def ir_report(path, net=None):
    text = read(path)
    if net:
        blocks = [block for block in text.split("IR report")[1:] if re.search(rf"Net\s*:\s*{net}\b", block)]
        if not blocks:
            fail(f"{path} has no IR report of {net}")
        text = blocks[-1]
    found = {}
    for key, pattern in (("worst", r"Worstcase IR drop:\s*(\S+) V"), ("average", r"Average IR drop\s*:\s*(\S+) V"),
                         ("power", r"Total power\s*:\s*(\S+) W"), ("percent", r"Percentage drop\s*:\s*(\S+) %")):
        match = re.findall(pattern, text)
        if not match:
            fail(f"{path} has no IR report")
        found[key] = float(match[-1])
    return found


# The drop is judged at the corner and against the limit of the sign-off configuration.
limits = tomllib.loads(read(ROOT / "signoff" / "eridanus.limits.toml"))
ir_limit_pct = limits["limits"]["ir_drop_pct"]
power_corner, supply_volts, power_celsius = CORNER_SUPPLY[limits.get("power", {}).get("corner", "TT")]
limit_mv = supply_volts * ir_limit_pct * 10.0
rows = []
for net in ("VDD", "VSS"):
    found = ir_report(signoff / "ir" / f"{net}.log")
    worst = found["worst"] * 1000.0
    rows.append([net, number(found["average"] * 1000.0), number(worst), f"{found['percent']:.2f}%",
                 number(limit_mv - worst), f"{ir_limit_pct - found['percent']:.2f}%"])
table("ir-drop", f"Static IR drop of the block at the workload's power at {power_corner} ({supply_volts:.2f} V, {power_celsius} C), against {ir_limit_pct:.0f}% ({limit_mv:.1f} mV) ({run})",
      ["rail", "average drop (mV)", "worst drop (mV)", "worst drop", "left to the chip (mV)", "left to the chip"], rows)

rows = []
for net in ("VDD", "VSS"):
    found = ir_report(build / "logs" / "10_ir.log", net)
    worst = found["worst"] * 1000.0
    rows.append([net, number(found["power"] * 1000.0, 0), number(found["average"] * 1000.0), number(worst),
                 f"{found['percent']:.2f}%"])
table("ir-estimate", f"The router's own drop estimate at an activity of 0.1 on every net, at 0.70 V ({run})",
      ["rail", "power (mW)", "average drop (mV)", "worst drop (mV)", "worst drop"], rows)

# POWER
figures = json.loads(read(signoff / "report.json"))["figures"]
rows = []
for key, label in (("power_mw", "total"), ("macro_power_mw", "SRAMs (estimate)"),
                   ("sequential_power_mw", "flops"), ("combinational_power_mw", "logic"),
                   ("clock_power_mw", "clock tree"), ("leakage_power_mw", "leakage, part of the above")):
    if key not in figures:
        fail(f"the sign-off report has no {key}")
    rows.append([label, number(figures[key])])
table("power", f"Power of the workload at {power_corner} ({supply_volts:.2f} V, {power_celsius} C), mW ({run})", ["part", "power"], rows)

rows = []
for clock in ("clk", "ring_clk"):
    row = [f"``{clock}``"]
    for corner in ("SS", "TT", "FF"):
        key = f"clock_arrival_{clock}_func_{corner}_ns"
        if key not in figures:
            fail(f"the sign-off report has no {key}")
        row.append(number(figures[key] * 1000.0))
    rows.append(row)
table("mean-arrival", f"Mean clock arrival at the registers, midway between early and late, mode func, ps ({run})",
      ["clock", "SS", "TT", "FF"], rows)

# VIEWS
rows = []
for name in ("eridanus.gds", "eridanus.lef", "eridanus.v", "eridanus.spef", "eridanus_ss.lib", "eridanus_tt.lib",
             "eridanus_ff.lib", "eridanus_func.sdc", "eridanus_shift.sdc"):
    path = build / "views" / name
    rows.append([f"``{name}``", f"{path.stat().st_size / 1e6:,.1f}" if path.is_file() else "missing"])
table("views", f"Views in the build's views folder, MB ({run})", ["file", "size"], rows)

print(f".. Written by scripts/integration_tables.py and not edited by hand. Command: python3 {shlex.join(sys.argv)}")
print()
print("\n".join(output).rstrip())
