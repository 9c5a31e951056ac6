import os
import re


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def kit_sizes():
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    names = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeram7_128x64.lef"]
    return lef_sizes([os.path.join(platform, "lef", name) for name in names])


class Layout:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.cells = {}
        self.pins = {}
        self.wire_layers = {}
        self.supply_wires = {}
        section = None
        statement = ""
        with open(path) as def_file:
            for line in def_file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = None
                    continue
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and section is None:
                    section = words[0]
                    continue
                if section is None:
                    self._header(words)
                    continue
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                getattr(self, "_" + section.lower())(statement)
                statement = ""

    def _header(self, words):
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            self.units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(w) / self.units for w in words if re.fullmatch(r"-?\d+", w)]
            self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif words[0] == "ROW":
            x, y = float(words[3]) / self.units, float(words[4]) / self.units
            count, step = int(words[7]), float(words[11]) / self.units
            self.rows.append((x, y, x + count * step))

    def _components(self, text):
        name, master = re.match(r"\s*-\s+(\S+)\s+(\S+)", text).groups()
        found = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
        if found:
            status, x, y, orient = found.groups()
            self.cells[name] = (master, status, float(x) / self.units, float(y) / self.units, orient)
        else:
            self.cells[name] = (master, "UNPLACED", 0.0, 0.0, "N")

    def _pins(self, text):
        name = re.match(r"\s*-\s+(\S+)", text).group(1)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", text)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if layer and place:
            self.pins[name] = (layer.group(1), float(place.group(1)) / self.units, float(place.group(2)) / self.units)

    def _nets(self, text):
        name = re.match(r"\s*-\s+(\S+)", text).group(1)
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", text))
        if layers:
            self.wire_layers[name] = layers

    # Supply wiring: each piece is a wire with two points or a via with one point and a name.
    def _specialnets(self, text):
        name = re.match(r"\s*-\s+(\S+)", text).group(1)
        wires = self.supply_wires.setdefault(name, {})
        for piece in re.split(r"\b(?:ROUTED|NEW)\s+", text)[1:]:
            layer = piece.split()[0]
            shape = re.search(r"\+\s+SHAPE\s+(\w+)", piece)
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece)
            if len(points) >= 2:
                key = (layer, shape.group(1) if shape else "")
                wires[key] = wires.get(key, 0) + 1

    def core(self):
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[1] for r in self.rows) + 0.27)
