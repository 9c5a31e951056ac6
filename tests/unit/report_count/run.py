#!/usr/bin/env python3
# Usage: tests/unit/report_count/run.py [--reports N] [--seeds S ...] [--build DIR], from the repository root.

import argparse
import os
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "tools"))

import unit_sim  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
SOURCES = ["rtl/eridanus_pkg.sv", "rtl/cand_pkg.sv", "sim/ICGx1_ASAP7_75t_R.sv", "rtl/clock_gate.sv",
           "rtl/rpt_output.sv"]

# The count must carry into bit 18 and go on a little, whatever the bench was asked for.
CARRY = 1 << 18
PAST_CARRY = CARRY + 16


def run(binary, seed, reports, timeout):
    """Problems of one run, and its summary fields."""
    command = [binary, "+seed=%d" % seed, "+reports=%d" % reports]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return ["no result within %g s" % timeout], {}
    problems = [line for line in result.stdout.splitlines() if line.startswith("ERROR")]
    summary = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if words[:1] == ["SUMMARY"]:
            summary = {words[i]: int(words[i + 1]) for i in range(1, len(words) - 1, 2)}
        if words[:1] == ["CHECK"] and int(words[3]) > 0:
            problems.append("check %s failed %s times" % (words[1], words[3]))
    if result.returncode != 0:
        problems.append("bench exit %d" % result.returncode)
    if not summary:
        problems.append("bench gave no summary")
        return problems, summary
    if summary["sent"] != summary["reports"] or summary["reports"] != summary["issued"]:
        problems.append("sent %d, received %d, issued %d" % (summary["sent"], summary["reports"], summary["issued"]))
    if summary["sent"] < PAST_CARRY:
        problems.append("count reached %d, short of %d" % (summary["sent"], PAST_CARRY))
    return problems, summary


def main():
    parser = argparse.ArgumentParser(description="Report output unit bench, sent count past bit 18.")
    parser.add_argument("--reports", type=int, default=CARRY + 64)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1])
    parser.add_argument("--timeout", type=float, default=60.0)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "report_count_unit"))
    args = parser.parse_args()

    sources = [os.path.join(ROOT, name) for name in SOURCES] + [os.path.join(HERE, "report_count_tb.sv")]
    binary = unit_sim.build("report_count_tb", sources, os.path.join(os.path.abspath(args.build), "obj"))

    passed = True
    for seed in args.seeds:
        start = time.monotonic()
        problems, summary = run(binary, seed, args.reports, args.timeout)
        figures = ", ".join("%s %d" % item for item in summary.items())
        print("%s seed %d in %.1f s (%s)" % ("PASS" if not problems else "FAIL", seed,
                                             time.monotonic() - start, figures))
        for problem in problems:
            print("    " + problem)
        passed &= not problems
    print("REPORT COUNT UNIT %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
