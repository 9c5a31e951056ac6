#!/usr/bin/env python3
# Usage: tests/unit/re_path/run.py [--rows N] [--build DIR], from the repository root.

import argparse
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tools"))

from eridanus_model.correlator import Job, Tag, run_re_path  # noqa: E402
import unit_sim  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
SOURCES = [
    "rtl/eridanus_pkg.sv", "rtl/clock_gate.sv", "rtl/sram_256x64.sv", "sim/fakeram_256x64.sv",
    "rtl/re_ingress.sv", "rtl/re_delay.sv", "rtl/rotator_bank.sv", "rtl/phase_generator.sv",
    "rtl/corr_phase_rom.sv", "rtl/correlator_lane.sv", "rtl/correlator_row.sv",
    "rtl/correlator_array.sv",
]


# PACKING

def pack_tag(tag):
    return tag.slot | tag.symbol << 7 | tag.prb << 11


def pack_ctl(ctl, symbol_last=True):
    word = (ctl.symbol_last if symbol_last else 0) | ctl.replay_end << 1 | ctl.replay << 2
    word |= ctl.last << 3 | ctl.first << 4 | ctl.re << 5 | ctl.pass_ << 9
    return word | pack_tag(ctl.tag) << 13


def pack_result(result, row):
    mask = (1 << 24) - 1
    word = result.ant0_i & mask | (result.ant0_q & mask) << 24
    word |= (result.ant1_i & mask) << 48 | (result.ant1_q & mask) << 72
    word |= result.symbol_last << 96 | result.prb_last << 97 | result.group_last << 98
    word |= result.shift << 99 | result.group << 103
    return word | (pack_tag(result.tag) << 108 if row == 0 else 0)


# CASES

def stream(rng, beats, start, symbols, prbs, gap, slot):
    """One RE every `gap` cycles from `start`; returns the cycle after the last beat."""
    cycle = start
    for symbol in range(symbols):
        for prb in range(prbs):
            for re in range(12):
                tuser = slot | symbol << 7 | prb << 11
                beats[cycle] = (rng.getrandbits(64), tuser, int(prb == prbs - 1 and re == 11))
                cycle += gap
    return cycle


def make_cases(rng):
    cases = []

    beats = {}
    end = stream(rng, beats, 2, 3, 8, 4, 3)
    jobs = [(1200, Job(Tag(3, 0, 2), 3, 1)), (1300, Job(Tag(3, 1, 0), 8, 2))]
    cases.append(("nr_jobs", beats, 0, jobs, set(), end + 2500))

    beats = {}
    end = stream(rng, beats, 2, 2, 70, 1, 9)
    cases.append(("lte_overflow", beats, 1, [], set(), end + 12000))

    beats = {}
    end = stream(rng, beats, 2, 3, 6, 3, 5)
    reset = set(range(400, 404))
    jobs = [(380, Job(Tag(5, 0, 1), 2, 3))]
    cases.append(("reset", beats, 0, jobs, reset, end + 1500))
    return cases


# RUN AND COMPARE

def write_inputs(folder, beats, lte, jobs, reset, cycles):
    detection_back = min(reset) + 30 if reset else 0
    with open(os.path.join(folder, "stimulus.hex"), "w") as handle:
        for cycle in range(cycles):
            data, tuser, last = beats.get(cycle, (0, 0, 0))
            detection = int(not reset or cycle < min(reset) or cycle >= detection_back)
            flags = int(cycle in reset) << 4 | int(cycle in beats) << 3 | last << 2 | detection << 1 | lte
            handle.write("%024x\n" % (flags << 91 | tuser << 64 | data))
    with open(os.path.join(folder, "jobs.hex"), "w") as handle:
        for first, job in jobs:
            word = first << 32 | job.tag.slot << 25 | job.tag.symbol << 21 | job.tag.prb << 12
            handle.write("%016x\n" % (word | job.prbs << 7 | job.id << 4))
        handle.write("ffffffffffffffff\n")
    return lambda cycle: int(not reset or cycle < min(reset) or cycle >= detection_back)


def expected(beats, lte, jobs, reset, cycles, rows, detection):
    ready = [cycle >= 1 and cycle - 1 not in reset for cycle in range(cycles + 4)]
    accepted = {cycle: beat for cycle, beat in beats.items() if ready[cycle]}
    arrivals = {}
    for cycle, (data, tuser, last) in accepted.items():
        if cycle + 1 not in reset:
            arrivals[cycle + 2] = (data, Tag(tuser & 0x7F, tuser >> 7 & 0xF, tuser >> 11 & 0x1FF), last)
    trace = run_re_path(arrivals, cycles, rows=rows, lte=lte, detection_on=detection, jobs=jobs,
                        reset_cycles=reset)
    events = {
        "T": ["%d" % cycle for cycle in range(cycles) if ready[cycle]],
        "F": ["%d %016x %06x %d" % (cycle + 3, data, tuser, last)
              for cycle, (data, tuser, last) in sorted(accepted.items()) if cycle + 3 < cycles],
        "S": ["%d %016x %09x" % (cycle, data, pack_ctl(ctl)) for cycle, data, ctl in trace["seq"]],
        "W": ["%d %016x %09x" % (cycle, data, pack_ctl(ctl, symbol_last=False))
              for cycle, data, ctl in trace["raw"]],
        "O": ["%d" % cycle for cycle in trace["pulses"]],
        "R": ["%d %d %032x" % (cycle, row, pack_result(result, row)) for cycle, row, result in trace["results"]],
        "J": ["%d" % cycle for cycle, job in trace["accepted"]],
        "C": ["%d %d %d" % trace["counts"]],
    }
    return events


def compare(folder, events):
    got = {kind: [] for kind in events}
    with open(os.path.join(folder, "rtl.txt")) as handle:
        for line in handle:
            kind, _, rest = line.strip().partition(" ")
            got[kind].append(rest)
    failures = []
    for kind, want in events.items():
        if got[kind] != want:
            index = next((i for i, pair in enumerate(zip(got[kind], want)) if pair[0] != pair[1]),
                         min(len(got[kind]), len(want)))
            failures.append("%s: %d events against %d expected, first difference at %d" % (
                kind, len(got[kind]), len(want), index))
    return failures, {kind: len(want) for kind, want in events.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rows", type=int, default=4)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "re_path_unit"))
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)

    sources = [os.path.join(ROOT, name) for name in SOURCES]
    sources += [os.path.join(ROOT, "sim", "ICGx1_ASAP7_75t_R.sv"), os.path.join(HERE, "re_path_tb.sv")]
    binary = unit_sim.build("re_path_tb", sources, os.path.join(args.build, "obj"), params={"ROWS": args.rows})

    rng = random.Random(2026)
    passed = True
    for name, beats, lte, jobs, reset, cycles in make_cases(rng):
        folder = os.path.join(args.build, name)
        os.makedirs(folder, exist_ok=True)
        detection = write_inputs(folder, beats, lte, jobs, reset, cycles)
        subprocess.run([binary, "+folder=" + folder, "+cycles=%d" % cycles], check=True,
                       stdout=subprocess.DEVNULL)
        failures, counts = compare(folder, expected(beats, lte, jobs, reset, cycles, args.rows, detection))
        summary = ", ".join("%s %d" % item for item in sorted(counts.items()))
        print("%s %s (%s)" % ("PASS" if not failures else "FAIL", name, summary))
        for failure in failures:
            print("    " + failure)
        passed &= not failures
    print("RE PATH UNIT %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
