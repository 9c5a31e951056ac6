#!/usr/bin/env python3
"""Power by unit and kind from a sign-off power run.

Reads power/instances.tsv (each instance's internal, switching and leakage power), the
workload's pin activity (activity/activity.tcl), the macros' Liberty (power/macro*.lib) and
report.json of one sign-off run folder, and prints tables in reStructuredText:

* SRAM clock pins (each macro's clock-pin energy from its Liberty times the clock transitions
  that the workload gave that pin) and SRAM other pins (the rest of the macro's own power),
  with the access duty of each SRAM (the share of the workload's time with ce_in high);
* flops, clock gates, tree buffers and logic, by unit;
* leakage by threshold.

The unit of a cell is the first part of its hierarchical name. Cells that layout added
(hold, repair, port and scan-enable buffers) carry no hierarchical name and are listed by
their kind. The fixed power that sign-off adds to each macro (power.macro_mw of the
specification) is not in instances.tsv: it is taken as macro_power_mw less the macros' own
power and shown apart. The sum of all rows must equal power_mw within 0.05 mW, or the script
exits 1.

    power_breakdown.py RUN_FOLDER [--json FILE]
"""
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
GATE = re.compile(r"^ICG")
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")
ADDED = [
    (re.compile(r"^clkbuf_"), "tree"),
    (re.compile(r"^hold\d+$"), "hold buffers"),
    (re.compile(r"^(rebuffer|remap|fanout|split|wire|load_slew|buffer|gain)\d+$"), "repair buffers"),
    (re.compile(r"^(input|output)\d+$"), "port buffers"),
    (re.compile(r"^scan_en_tree"), "scan-enable tree"),
    (re.compile(r"^(TAP_|FILLER_|PHY_|DECAP)"), "physical"),
]


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def clock_energy(libs):
    """Energy per clock transition of each macro, in J, from its clk pin's internal power."""
    energy = {}
    for lib in libs:
        text = lib.read_text()
        cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
        pin = re.search(r"pin\s*\(\s*clk\s*\)\s*\{(.*?)\n    \}", text, re.S)
        if not cell or not pin:
            fail(f"{lib}: no cell or clk pin")
        rise = re.search(r"rise_power.*?values\s*\(\s*\"([^\"]+)\"", pin.group(1), re.S)
        fall = re.search(r"fall_power.*?values\s*\(\s*\"([^\"]+)\"", pin.group(1), re.S)
        if not rise or not fall:
            fail(f"{lib}: clk pin without rise and fall power")
        values = [float(v) for v in rise.group(1).split(",") + fall.group(1).split(",")]
        if max(values) - min(values) > 1e-9:
            fail(f"{lib}: clk energy depends on slew; this script takes one value")
        energy[cell.group(1)] = values[0] * 1e-12   # the kit's views give pJ
    return energy


def table(rows):
    """A reStructuredText simple table; the first row is the header."""
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * w for w in widths)
    line = lambda row: "  ".join(cell.ljust(w) for cell, w in zip(row, widths)).rstrip()
    print("\n".join([rule, line(rows[0]), rule] + [line(row) for row in rows[1:]] + [rule, ""]))


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    lines = path.read_text().splitlines()
    # The file ends with the loop that hands the table to the timer; everything before it must
    # be table entries.
    end = next((i for i, line in enumerate(lines) if line.startswith("foreach ")), len(lines))
    if end == len(lines) or end == 0:
        fail(f"{path}: no table entries ahead of the loop that applies them")
    for line in lines[:end]:
        found = pattern.match(line)
        if not found:
            fail(f"{path}: unparsed line: {line[:80]}")
        activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    return activity


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("run", type=Path)
    parser.add_argument("--json", type=Path)
    args = parser.parse_args()

    report = json.loads((args.run / "report.json").read_text())
    figures = report["figures"]
    for key in ("power_mw", "macro_power_mw", "workload_ns"):
        if key not in figures:
            fail(f"report.json has no {key}")
    energy = clock_energy(sorted((args.run / "power").glob("macro*.lib")))
    activity = read_activity(args.run / "activity" / "activity.tcl")

    rows = defaultdict(float)          # (kind, unit) -> W
    leakage = defaultdict(float)       # threshold -> W
    counts = defaultdict(int)
    srams = []
    lines = (args.run / "power" / "instances.tsv").read_text().splitlines()
    if lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail("instances.tsv: unexpected header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"instances.tsv: unparsed line: {line[:80]}")
        name, cell = fields[0], fields[1]
        internal, switching, leak, total = (float(v) for v in fields[2:])
        unit = name.split(".")[0] if "." in name else None
        vt = VT.search(cell)
        if cell in energy:
            clock = activity.get(f"{name}.clk")
            enable = activity.get(f"{name}.ce_in")
            if clock is None or enable is None:
                fail(f"no activity for {name}.clk or .ce_in")
            clock_w = clock[0] * energy[cell]
            srams.append((name, cell, enable[1], clock[0], clock_w, total - clock_w))
            rows[("SRAM clock pins", "all")] += clock_w
            rows[("SRAM other pins", "all")] += total - clock_w
            leakage["SRAM"] += leak
            continue
        if vt:
            leakage[vt.group(1)] += leak
        elif leak:
            leakage[cell] += leak
        if unit is None:
            kind = next((k for pattern, k in ADDED if pattern.search(name)), None)
            if kind is None:
                kind = "tree" if GATE.search(cell) else "other added cells"
            if kind == "tree" and GATE.search(cell):
                kind = "clock gates"
            rows[(kind, "layout")] += total
            counts[(kind, "layout")] += 1
        elif GATE.search(cell):
            rows[("clock gates", unit)] += total
            counts[("clock gates", unit)] += 1
        elif FLOP.search(cell):
            rows[("flops", unit)] += total
            counts[("flops", unit)] += 1
        else:
            rows[("logic", unit)] += total
            counts[("logic", unit)] += 1

    own_sram = sum(s[4] + s[5] for s in srams)
    fixed = figures["macro_power_mw"] / 1000.0 - own_sram
    rows[("SRAM fixed (specification)", "all")] = fixed
    total = sum(rows.values())
    if abs(total * 1000 - figures["power_mw"]) > 0.05:
        fail(f"rows sum to {total * 1000:.3f} mW, report.json has power_mw {figures['power_mw']:.3f}")

    mw = lambda w: f"{w * 1000:.2f}"
    print(f"Run folder ``{args.run.name}``: power_mw {figures['power_mw']:.2f}, "
          f"workload {figures['workload_ns']:.1f} ns.\n")
    table([("macro", "access duty", "clock-pin transitions per s", "clock pins (mW)", "other pins (mW)")]
          + [(f"``{name}``", f"{duty * 100:.2f}%", f"{rate:.4g}", mw(clock_w), mw(other_w))
             for name, cell, duty, rate, clock_w, other_w in sorted(srams)])
    order = ["SRAM clock pins", "SRAM other pins", "SRAM fixed (specification)", "flops",
             "clock gates", "tree", "logic", "hold buffers", "repair buffers", "port buffers",
             "scan-enable tree", "other added cells", "physical"]
    body = [("kind", "unit", "cells", "mW")]
    for kind in order:
        keys = sorted((k for k in rows if k[0] == kind), key=lambda k: -rows[k])
        for key in keys:
            body.append((kind, key[1], str(counts.get(key, "")), mw(rows[key])))
        if len(keys) > 1:
            body.append((kind, "all", str(sum(counts.get(k, 0) for k in keys)),
                         mw(sum(rows[k] for k in keys))))
    body.append(("total", "", "", mw(total)))
    table(body)
    table([("leakage", "mW")] + [(vt, f"{leakage[vt] * 1000:.3f}")
                                 for vt in sorted(leakage, key=lambda v: -leakage[v])])
    if args.json:
        args.json.write_text(json.dumps({
            "power_mw": figures["power_mw"],
            "rows": {f"{k[0]}|{k[1]}": v * 1000 for k, v in rows.items()},
            "counts": {f"{k[0]}|{k[1]}": v for k, v in counts.items()},
            "leakage_mw": {k: v * 1000 for k, v in leakage.items()},
            "srams": [{"name": s[0], "duty": s[2], "clock_mw": s[4] * 1000, "other_mw": s[5] * 1000}
                      for s in srams],
        }, indent=1))


if __name__ == "__main__":
    main()
