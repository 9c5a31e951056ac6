#!/usr/bin/env python3
# Usage: tests/unit/listed_misses/run.py [NAME ...], from the repository root. Without names it
# judges every case of LISTED_MISSES in model/make_cases.py, and a name given is judged as if listed.

import os
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import make_cases  # noqa: E402

LANES = 24
MISS_LINE = "listed miss, %s: the model's reports are not the users sent"


def judge(name, scratch):
    """Problems of one listed miss, and the lines that show its expected failure."""
    make_cases.LISTED_MISSES.add(name)
    try:
        _, lines = make_cases.make(name, LANES, scratch)
    except ValueError as error:
        if make_cases.NOW_EXACT in str(error):
            return ["unexpected pass: " + str(error)], []
        return ["case generation stopped: " + str(error)], []
    if not lines or lines[0] != MISS_LINE % name:
        return ["the generator wrote the case without its miss line"], lines
    shown = [line for line in lines[1:] if line.startswith("  ")]

    # The bench's copy must state the miss too, so that nobody reads its pass as the users'.
    kept = os.path.join(ROOT, "tests", "cases", name, "users.txt")
    if not os.path.exists(kept):
        return ["%s is missing" % kept], shown
    with open(kept) as handle:
        if MISS_LINE % name not in handle.read().splitlines():
            return ["%s does not state the miss" % kept], shown
    return [], shown


def main():
    names = sys.argv[1:] or sorted(make_cases.LISTED_MISSES)
    scratch = os.path.join(ROOT, "build", "listed_misses")
    passed = True
    for name in names:
        start = time.monotonic()
        problems, shown = judge(name, scratch)
        verdict = "FAIL" if problems else "EXPECTED FAILURE"
        print("%s %s in %.0f s" % (verdict, name, time.monotonic() - start))
        for line in shown:
            print("    " + line.strip())
        for problem in problems:
            print("    " + problem)
        passed &= not problems
    print("LISTED MISSES UNIT %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
