#!/usr/bin/env python3
# Usage: tests/unit/soft_mrc/run.py [--seed S] [--groups N] [--build DIR], from the repository root.

import argparse
import math
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "tools"))
sys.path.insert(0, os.path.join(ROOT, "model"))

import unit_sim  # noqa: E402
from eridanus_model import soft  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
SOURCES = ["sim/ICGx1_ASAP7_75t_R.sv", "rtl/clock_gate.sv", "rtl/soft_mrc.sv"]
NR_DMRS = (1, 4, 7, 10)
LTE_DMRS = (1, 5)
SETTLE = 16                                      # idle cycles before the shifts change
HOLD = 12                                        # an NR estimate is used this long after its group


def clip(value):
    return max(-32768, min(32767, int(value)))


def nr_group(rng):
    """One PRB whose DMRS samples are a channel times the sequence symbol, with some noise.

    The channel's magnitude is log-uniform from 2^7 to 2^15, so every estimate shift sees
    saturated, middle and small estimates of either sign.
    """
    signs = [(rng.randint(0, 1), rng.randint(0, 1)) if k in NR_DMRS else None for k in range(12)]
    magnitude = 2 ** rng.uniform(7, 15)
    channel = []
    for _ in range(2):
        phase = rng.uniform(0, 2 * math.pi)
        channel.append((magnitude * math.cos(phase), magnitude * math.sin(phase)))
    noise = magnitude / 16
    samples = []
    for k in range(12):
        sample = []
        for h_i, h_q in channel:
            if signs[k] is None:
                s_i, s_q = rng.choice([-1, 1]), rng.choice([-1, 1])
            else:
                s_i, s_q = 1 - 2 * signs[k][0], 1 - 2 * signs[k][1]
            sample += [clip(h_i * s_i - h_q * s_q + rng.gauss(0, noise)),
                       clip(h_i * s_q + h_q * s_i + rng.gauss(0, noise))]
        samples.append(sample)
    if rng.random() < 0.2:
        samples = [[rng.randint(-32768, 32767) for _ in range(4)] for _ in range(12)]
    return False, samples, [k in NR_DMRS for k in range(12)], signs


def lte_group(rng):
    magnitude = 2 ** rng.uniform(8, 15)
    samples = [[clip(rng.gauss(0, magnitude)) for _ in range(4)] for _ in range(7)]
    return True, samples, [k in LTE_DMRS for k in range(7)], [None] * 7


def idle(estimate_shift, llr_shift):
    return "0 0 0 0 0 0 0 %d %d 0" % (estimate_shift, llr_shift)


def stimulus(rng, groups):
    """Cycle lines and expected pairs (re, im, end) for every pair of shifts."""
    lines = []
    expected = []
    for estimate_shift in range(16):
        for llr_shift in range(16):
            block = [nr_group(rng) for _ in range(groups - 1)] + [lte_group(rng)]
            rng.shuffle(block)
            previous_lte = True
            for index, (lte, samples, dmrs, signs) in enumerate(block):
                if lte and not previous_lte:
                    lines += [idle(estimate_shift, llr_shift)] * HOLD
                previous_lte = lte
                for k, sample in enumerate(samples):
                    flips = 0
                    if signs[k] is not None:
                        bit_i, bit_q = signs[k]
                        flips = (bit_i | bit_q << 1 | (1 - bit_q) << 2) * 9
                    data = sum((value & 0xFFFF) << (16 * c) for c, value in enumerate(sample))
                    end = index == len(block) - 1 and k == len(samples) - 1
                    lines.append("1 %d %d %d %d %x %d %d %d %x" % (
                        dmrs[k], k == dmrs.index(True), k == len(samples) - 1, lte, flips, end,
                        estimate_shift, llr_shift, data))
                llrs = soft.demap_group(samples, dmrs, signs, [0] * len(samples) * 2, estimate_shift, llr_shift)
                pairs = list(zip(llrs[0::2], llrs[1::2]))
                for number, (re_llr, im_llr) in enumerate(pairs):
                    last = index == len(block) - 1 and number == len(pairs) - 1
                    expected.append((estimate_shift, llr_shift, re_llr, im_llr, int(last)))
            lines += [idle(estimate_shift, llr_shift)] * SETTLE
    return lines, expected


def signed8(value):
    return value - 256 if value & 0x80 else value


def main():
    parser = argparse.ArgumentParser(description="Format 2 combining unit bench against the model.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--groups", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=60.0)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "soft_mrc_unit"))
    args = parser.parse_args()

    build = os.path.abspath(args.build)
    sources = [os.path.join(ROOT, name) for name in SOURCES] + [os.path.join(HERE, "soft_mrc_tb.sv")]
    binary = unit_sim.build("soft_mrc_tb", sources, os.path.join(build, "obj"))

    lines, expected = stimulus(random.Random(args.seed), args.groups)
    path = os.path.join(build, "stimulus.txt")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    try:
        result = subprocess.run([binary, "+stimulus=" + path], capture_output=True, text=True,
                                timeout=args.timeout)
        output = result.stdout.splitlines()
    except subprocess.TimeoutExpired:
        output = ["ERROR no end within %g s" % args.timeout]
    problems = [line for line in output if line.startswith("ERROR")]
    pairs = []
    for line in output:
        if line.startswith("PAIR"):
            word, end = int(line.split()[1], 16), int(line.split()[2])
            pairs.append((signed8(word & 0xFF), signed8(word >> 8), end))
    if len(pairs) != len(expected):
        problems.append("%d pairs for %d data REs" % (len(pairs), len(expected)))

    wrong = {}
    for want, got in zip(expected, pairs):
        if want[2:] != got:
            wrong.setdefault(want[0], []).append("s_l %d: (%d, %d, end %d), expected (%d, %d, end %d)"
                                                 % ((want[1],) + got + want[2:]))
    for estimate_shift in range(16):
        count = sum(1 for want in expected if want[0] == estimate_shift)
        failures = wrong.get(estimate_shift, [])
        print("%s s_h %d: %d pairs, %d wrong" % ("FAIL" if failures else "PASS", estimate_shift, count,
                                                 len(failures)))
        for line in failures[:3]:
            print("    " + line)
    for problem in problems[:10]:
        print("    " + problem)
    passed = not wrong and not problems
    print("SOFT MRC UNIT %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
