import collections
import re
import sys

cell = re.compile(r"^\s*([A-Za-z0-9_]+)\s+\\?([^\s(]+)\s*\(")
counts = collections.Counter()
macros = collections.Counter()
with open(sys.argv[1]) as netlist:
    for line in netlist:
        found = cell.match(line)
        if not found or found.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        master, name = found.groups()
        unit = name.split(".")[0] if "." in name else "top"
        if master.startswith("fakeram"):
            macros[unit] += 1
        else:
            counts[unit] += 1

total = sum(counts.values())
print(f"{'unit':<20} {'cells':>8} {'macros':>7}")
for unit, count in counts.most_common():
    print(f"{unit:<20} {count:>8} {macros[unit]:>7}")
print(f"{'total':<20} {total:>8} {sum(macros.values()):>7}")
