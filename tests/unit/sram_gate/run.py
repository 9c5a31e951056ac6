#!/usr/bin/env python3
# Usage: tests/unit/sram_gate/run.py [--cycles N] [--seeds S ...] [--build DIR], from the repository root.

import argparse
import os
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "tools"))

import unit_sim  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
SOURCES = ["sim/ICGx1_ASAP7_75t_R.sv", "rtl/clock_gate.sv", "sim/fakeram_256x64.sv", "sim/fakeram7_128x64.sv",
           "rtl/sram_256x64.sv", "rtl/sram_128x64.sv"]
CHECKS = ["reference", "expected", "edges", "coverage"]


def run(binary, seed, cycles, timeout):
    """Problems of one run, and its summary fields."""
    command = [binary, "+seed=%d" % seed, "+cycles=%d" % cycles]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return ["no result within %g s" % timeout], {}
    problems = [line for line in result.stdout.splitlines() if line.startswith("ERROR")]
    summary = {}
    reported = set()
    for line in result.stdout.splitlines():
        words = line.split()
        if words[:1] == ["SUMMARY"]:
            summary.update({words[i]: int(words[i + 1]) for i in range(1, len(words) - 1, 2)})
        if words[:1] == ["CHECK"]:
            reported.add(words[1])
            if int(words[3]) > 0:
                problems.append("check %s failed %s times" % (words[1], words[3]))
    if result.returncode != 0:
        problems.append("bench exit %d" % result.returncode)
    missing = [name for name in CHECKS if name not in reported]
    if missing:
        problems.append("no result for check %s" % ", ".join(missing))
    if not summary:
        problems.append("bench gave no summary")
    elif summary.get("checked", 0) <= cycles:
        problems.append("%d cycles checked, short of %d" % (summary["checked"], cycles))
    return problems, summary


def main():
    parser = argparse.ArgumentParser(description="Gated SRAM wrappers against their macro models on the free clock.")
    parser.add_argument("--cycles", type=int, default=1000000)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2])
    parser.add_argument("--timeout", type=float, default=60.0)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "unit_sram_gate"))
    args = parser.parse_args()

    sources = [os.path.join(ROOT, name) for name in SOURCES] + [os.path.join(HERE, "sram_gate_tb.sv")]
    binary = unit_sim.build("sram_gate_tb", sources, os.path.join(os.path.abspath(args.build), "obj"))

    passed = True
    for seed in args.seeds:
        start = time.monotonic()
        problems, summary = run(binary, seed, args.cycles, args.timeout)
        figures = ", ".join("%s %d" % item for item in summary.items())
        print("%s seed %d in %.1f s (%s)" % ("PASS" if not problems else "FAIL", seed,
                                             time.monotonic() - start, figures))
        for problem in problems:
            print("    " + problem)
        passed &= not problems
    print("SRAM GATE UNIT %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
