#!/usr/bin/env python3
# Usage: tests/unit/rm_decoder/run.py [--seed S] [--random N] [--build DIR], from the repository root.

import argparse
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "tools"))
sys.path.insert(0, os.path.join(ROOT, "model"))

import unit_sim  # noqa: E402
from eridanus_model import rm, soft  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
SOURCES = ["rtl/eridanus_pkg.sv", "sim/ICGx1_ASAP7_75t_R.sv", "rtl/clock_gate.sv", "rtl/rm_decoder.sv"]
GROUP_CASES = 12                                 # per A from 7 to 11


def group_cases(rng):
    """Codewords with bit 1 on the four rows of one index group, whose LLRs are -128.

    The exact transform puts +-512 into the first-stage sum of that group, so every stage
    reaches the end of its range.
    """
    cases = []
    for a in range(7, rm.MAX_A + 1):
        payloads = list(range(1 << a))
        rng.shuffle(payloads)
        found = 0
        for payload in payloads:
            code = rm.encode([(payload >> k) & 1 for k in range(a)])
            groups = [[rm.ROW_OF_LABEL[8 * d + c] for d in range(4)] for c in range(8)]
            full = [rows for rows in groups if all(code[row] for row in rows)]
            if not full:
                continue
            llrs = [rng.randint(15, 50) * (-1 if code[row] else 1) for row in range(rm.ROWS)]
            for row in full[0]:
                llrs[row] = -128
            cases.append(("group", a, llrs, [False] * rm.ROWS))
            found += 1
            if found == GROUP_CASES:
                break
    return cases


def winner_layers(llrs, bits):
    """The second-stage sums (layer) of the exact winner's mask and u, by label bits 1 and 0.

    A layer sums the eight rows whose labels share bits 1 and 0, each negated by the mask and
    by u's bits 2 to 4, ahead of the signs of u's bits 1 and 0.
    """
    a = len(bits)
    u = sum(bits[1 + k] << k for k in range(min(a, 6) - 1))
    m = sum(bits[6 + j] << j for j in range(max(a - 6, 0)))
    sums = [0] * 4
    for row in range(rm.ROWS):
        b = rm.LABELS[row]
        sign = bin(m & rm.MASK_BITS[row]).count("1") + bin((u >> 2) & (b >> 2)).count("1")
        sums[b & 3] += -llrs[row] if sign & 1 else llrs[row]
    return sums


def layer_cases(rng):
    """Codewords whose exact winner has a second-stage sum of +1024.

    Eight rows of one label set are -128 and a mask with u's bits 2 to 4 negates all eight,
    which only some masks of A = 11 can do. The others are +-15 to +-50 as the codeword gives.
    """
    cases = []
    a = rm.MAX_A
    for payload in range(1 << a):
        bits = [(payload >> k) & 1 for k in range(a)]
        code = rm.encode(bits)
        for low in range(4):
            rows = [row for row in range(rm.ROWS) if rm.LABELS[row] & 3 == low]
            if not all(code[row] for row in rows):
                continue
            llrs = [rng.randint(15, 50) * (-1 if code[row] else 1) for row in range(rm.ROWS)]
            for row in rows:
                llrs[row] = -128
            winner, _ = rm.decode(llrs, a)
            if list(winner) == bits and 1024 in winner_layers(llrs, bits):
                cases.append(("layer", a, llrs, [False] * rm.ROWS))
    if not cases:
        raise SystemExit("no codeword reaches a second-stage sum of +1024")
    return cases


def random_cases(rng, count):
    """Codewords of LLRs that are mostly -128 or 127, some negated, E of 20 to 64."""
    cases = []
    for _ in range(count):
        a = rng.randint(1, rm.MAX_A)
        e = rng.choice([20, 32, 32, 48, 64])
        llrs = [rng.choice([-128, -128, 127, rng.randint(-128, 127)]) for _ in range(e)]
        flips = [rng.random() < 0.25 for _ in range(e)]
        cases.append(("random", a, llrs, flips))
    for a in range(1, rm.MAX_A + 1):
        for value in (-128, 127):
            cases.append(("extreme", a, [value] * rm.ROWS, [False] * rm.ROWS))
    return cases


def expected(a, llrs, flips):
    mother = soft.recover([-value if flip else value for value, flip in zip(llrs, flips)], a, len(llrs))
    bits, metric = rm.decode(mother, a)
    return rm.payload_word(bits), metric


def write_cases(path, cases, rng):
    keys = []
    with open(path, "w") as out:
        for _, a, llrs, flips in cases:
            key = rng.getrandbits(32)
            keys.append(key)
            beats = (len(llrs) + 7) // 8
            out.write("%d %x %d\n" % (a, key, beats))
            for beat in range(beats):
                data = 0
                mask = 0
                for lane in range(8):
                    index = 8 * beat + lane
                    if index < len(llrs):
                        data |= (llrs[index] & 0xFF) << (8 * lane)
                        mask |= int(flips[index]) << lane
                out.write("%02x %016x\n" % (mask, data))
    return keys


def main():
    parser = argparse.ArgumentParser(description="RM decoder unit bench against the model.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=600)
    parser.add_argument("--timeout", type=float, default=60.0)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "rm_decoder_unit"))
    args = parser.parse_args()

    build = os.path.abspath(args.build)
    sources = [os.path.join(ROOT, name) for name in SOURCES] + [os.path.join(HERE, "rm_decoder_tb.sv")]
    binary = unit_sim.build("rm_decoder_tb", sources, os.path.join(build, "obj"))

    rng = random.Random(args.seed)
    cases = group_cases(rng) + layer_cases(rng) + random_cases(rng, args.random)
    path = os.path.join(build, "cases.txt")
    keys = write_cases(path, cases, rng)
    try:
        result = subprocess.run([binary, "+cases=" + path], capture_output=True, text=True,
                                timeout=args.timeout)
        lines = result.stdout.splitlines()
    except subprocess.TimeoutExpired:
        lines = ["ERROR no end within %g s" % args.timeout]
    problems = [line for line in lines if line.startswith("ERROR")]
    results = [line.split()[1:] for line in lines if line.startswith("RESULT")]
    if len(results) != len(cases):
        problems.append("%d results for %d codewords" % (len(results), len(cases)))

    wrong = {}
    for (kind, a, llrs, flips), key, fields in zip(cases, keys, results):
        payload, metric = expected(a, llrs, flips)
        want = (key, a, 1, metric, payload)
        got = (int(fields[0], 16), int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4], 16))
        if got != want:
            wrong.setdefault(kind, []).append("A %d: payload 0x%x metric %d, expected 0x%x metric %d%s"
                                              % (a, got[4], got[3], payload, metric,
                                                 "" if got[:3] == want[:3] else ", key, A or crc_ok wrong"))
    for kind in ("group", "layer", "random", "extreme"):
        count = sum(1 for case in cases if case[0] == kind)
        failures = wrong.get(kind, [])
        print("%s %s: %d codewords, %d wrong" % ("FAIL" if failures else "PASS", kind, count, len(failures)))
        for line in failures[:4]:
            print("    " + line)
    for problem in problems[:10]:
        print("    " + problem)
    passed = not wrong and not problems
    print("RM DECODER UNIT %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
