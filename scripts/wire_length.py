import re
import sys

# Signal wire length per layer, from the routed segments in the NETS section of a DEF.
units = 1000.0
lengths = {}
section = False
with open(sys.argv[1]) as def_file:
    for line in def_file:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("NETS "):
            section = True
        elif line.startswith("END NETS"):
            break
        elif section:
            found = re.search(r"(?:ROUTED|NEW)\s+(M\d+)\s+\(\s*(\S+)\s+(\S+)[^)]*\)\s+\(\s*(\S+)\s+(\S+)", line)
            if not found:
                continue
            layer, x0, y0, x1, y1 = found.groups()
            x0, y0 = float(x0), float(y0)
            x1 = x0 if x1 == "*" else float(x1)
            y1 = y0 if y1 == "*" else float(y1)
            lengths[layer] = lengths.get(layer, 0.0) + (abs(x1 - x0) + abs(y1 - y0)) / units
for layer in sorted(lengths, key=lambda name: int(name[1:])):
    print(f"{layer} {lengths[layer]:.0f} um")
