#!/usr/bin/env python3

import argparse
import glob
import os
import subprocess
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tools"))

from eridanus_model import correlator, detector, generator, sequences  # noqa: E402
from eridanus_model.correlator import Tag  # noqa: E402
import unit_sim  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
SOURCES = ["rtl/eridanus_pkg.sv", "sim/ICGx1_ASAP7_75t_R.sv", "rtl/clock_gate.sv"]
SOURCES += sorted(os.path.relpath(path, ROOT) for path in glob.glob(os.path.join(ROOT, "rtl", "det_*.sv")))
SOURCES += ["rtl/detector.sv"]
AMPLITUDE = 3000.0


# MODEL CHECKS

def wrong_group_shares(lte):
    """Largest share of one and of two hypotheses that a clean user leaves in a wrong group."""
    phases = np.exp(1j * np.pi / 4 * np.array([sequences.base_phases(g, lte) for g in range(30)]))
    single = pair = 0.0
    for g in range(30):
        for h in range(30):
            if g != h:
                energy = np.sort(np.abs(np.fft.fft(phases[g] * np.conj(phases[h]))) ** 2)[::-1]
                single = max(single, energy[0] / energy.sum())
                pair = max(pair, (energy[0] + energy[1]) / energy.sum())
    return single, pair


def check_model(rng):
    failures = []
    for lte in (False, True):
        single, pair = wrong_group_shares(lte)
        if single >= 1 - 2.0 ** -detector.DEFAULT_SINGLE_SHARE or pair >= 1 - 2.0 ** -detector.DEFAULT_PAIR_SHARE:
            failures.append("default shares below the wrong-group shares (%s)" % ("LTE" if lte else "NR"))
        print("wrong-group share %s: single %.3f, pair %.3f" % ("LTE" if lte else "NR", single, pair))

    # Full-scale PRBs that match one hypothesis stay within the bounds of the energy table.
    for lte in (False, True):
        for group, shift in ((0, 0), (6, 7), (29, 11)):
            phi = np.array(sequences.base_phases(group, lte))
            user = np.exp(1j * (phi * np.pi / 4 + 2 * np.pi * shift * np.arange(12) / 12))
            for scale in (32767.0, 46341.0):
                raw = quantize(scale * user[:, None] * np.array([[1.0, 1.0]]))
                failures += bound_problems(raw, lte)
    failures += bound_problems([(-32768, -32768, -32768, -32768)] * 12, False)

    # One user in each group is detected alone, and data PRBs seldom give a detection.
    noise_rng = np.random.default_rng(11)
    for lte in (False, True):
        unit = detector.Detector([3 if lte else 1, 16, 15], rows=4)
        for prb in range(16):
            raw = quantize((noise_rng.normal(size=(12, 2)) + 1j * noise_rng.normal(size=(12, 2))) * AMPLITUDE / 10)
            events, _ = unit.prb(Tag(0, 13, prb), detector.correlate_all(raw, lte), raw, prb == 15)
            if [e for e in events if e.kind == detector.EVENT_DETECTION]:
                failures.append("detection in the start symbol")
        for group in range(30):
            shift = group % 12
            phi = np.array(sequences.base_phases(group, lte))
            user = np.exp(1j * (phi * np.pi / 4 + 2 * np.pi * shift * np.arange(12) / 12))
            noise = (noise_rng.normal(size=(12, 2)) + 1j * noise_rng.normal(size=(12, 2))) * AMPLITUDE / 10
            raw = quantize(AMPLITUDE * user[:, None] * np.array([[1.0, -0.6 + 0.3j]]) + noise)
            events, _ = unit.prb(Tag(0, 0, group % 16), detector.correlate_all(raw, lte), raw)
            if [(e.group, e.shift) for e in events] != [(group, shift)]:
                failures.append("user in group %d detected as %s" % (group, [(e.group, e.shift) for e in events]))
        data = 0
        for prb in range(40):
            symbols = (noise_rng.choice([-1, 1], 12) + 1j * noise_rng.choice([-1, 1], 12)) / np.sqrt(2)
            raw = quantize(AMPLITUDE * symbols[:, None] * np.array([[0.8, 0.4 - 0.7j]]))
            events, _ = unit.prb(Tag(0, 1, prb % 16), detector.correlate_all(raw, lte), raw)
            data += len(events)
        if data > 2:
            failures.append("%d detections on 40 data PRBs" % data)

    # A clean format 2 DMRS is coherent but for rounding.
    tag = Tag(17, 12, 9)
    values = np.zeros(12, dtype=np.complex128)
    values[1::3] = generator.nr_f2_dmrs(tag.slot, tag.symbol, 501, tag.prb)
    raw = quantize(AMPLITUDE * values[:, None] * np.array([[1.0, 0.5j]]))
    coherent, power = detector.dmrs_correlation(raw, tag, 501)
    if not 0.999 * power <= coherent <= power:
        failures.append("clean DMRS gives K %d, P %d" % (coherent, power))
    return failures


def bound_problems(raw, lte):
    """Accumulators, energies and group totals of a PRB against the bounds of the specification."""
    problems = []
    for row in detector.correlate_all(raw, lte):
        energies = []
        for acc in row:
            if any(abs(v) > 786432 for v in acc):
                problems.append("accumulator beyond 786,432: %s" % (acc,))
            energies.append(detector.energy(acc))
        if max(energies) > 302086944 or sum(energies) > 3625043328:
            problems.append("energy %d or group total %d beyond its bound" % (max(energies), sum(energies)))
    return problems


# CASES

def quantize(values):
    """Twelve RE pairs (i0, q0, i1, q1) from a 12 x 2 complex array."""
    clipped = lambda v: int(np.clip(np.round(v), -32768, 32767))
    return [(clipped(v[0].real), clipped(v[0].imag), clipped(v[1].real), clipped(v[1].imag)) for v in values]


def make_grid(rng, cfg, lte, symbols, prbs, format2_firsts):
    def gain():
        return (rng.normal(size=2) + 1j * rng.normal(size=2)) / np.sqrt(2)

    def noise(snr_db):
        sigma = AMPLITUDE / np.sqrt(10 ** (snr_db / 10))
        return (rng.normal(size=(12, 2)) + 1j * rng.normal(size=(12, 2))) * sigma / np.sqrt(2)

    def base(group, shift):
        phi = np.array(sequences.base_phases(group, lte))
        return np.exp(1j * (phi * np.pi / 4 + 2 * np.pi * shift * np.arange(12) / 12))

    def qpsk():
        return (rng.choice([-1, 1], 12) + 1j * rng.choice([-1, 1], 12)) / np.sqrt(2)

    grid = {}
    word = cfg[detector.CFG_DETECT0 + 2]
    start, two, size, identity = word & 15, word >> 4 & 1, word >> 8 & 31, word >> 16
    for slot, symbol in symbols:
        for prb in range(prbs):
            kind = rng.choice(["noise", "noise", "user", "pair", "data", "weak"])
            group = int(rng.integers(30))
            shift = int(rng.integers(12))
            if kind == "noise":
                values = noise(15)
            elif kind == "user":
                values = AMPLITUDE * base(group, shift)[:, None] * gain()[None, :] + noise(20)
            elif kind == "weak":
                values = AMPLITUDE * base(group, shift)[:, None] * gain()[None, :] + noise(rng.uniform(0, 8))
            elif kind == "pair":
                other = (shift + int(rng.integers(1, 12))) % 12
                users = base(group, shift)[:, None] * gain()[None, :] + base(group, other)[:, None] * gain()[None, :]
                values = AMPLITUDE * users / np.sqrt(2) + noise(20)
            else:
                values = AMPLITUDE * qpsk()[:, None] * gain()[None, :] + noise(20)
            grid[(slot, symbol, prb)] = values
        if size and not lte and (symbol == start or (two and symbol == start + 1)):
            for first in format2_firsts:
                channel = gain()
                for k in range(size):
                    prb = first + k
                    if prb < prbs:
                        values = qpsk()
                        values[1::3] = generator.nr_f2_dmrs(slot, symbol, identity, prb)
                        grid[(slot, symbol, prb)] = AMPLITUDE * values[:, None] * channel[None, :] + noise(25)
    return grid


def make_case(name, rng):
    """Configuration, LTE flag, symbols, RE gap, job_ready period, format 2 users' first PRBs."""
    cfg = [0] * 16
    prbs = 16
    if name == "mixed":
        cfg[0], cfg[1], cfg[2] = 1, prbs, prbs - 1
        cfg[5] = 12 | 1 << 4 | 2 << 8 | 77 << 16
        return cfg, False, [(3, 11), (3, 12), (3, 13)], 10, 0, [4, 6]
    if name == "back_to_back":
        cfg[0], cfg[1], cfg[2] = 1, prbs | 2 << 16, prbs - 3
        cfg[5] = 12 | 1 << 4 | 2 << 8 | 501 << 16
        return cfg, False, [(11, 11), (11, 12), (11, 13), (12, 0)], 1, 0, [4, 6]
    if name == "lte":
        cfg[0], cfg[1], cfg[2] = 3, prbs, prbs - 1
        return cfg, True, [(5, 0), (5, 1), (5, 2)], 6, 0, []
    if name == "settings":
        cfg[0], cfg[1], cfg[2] = 1, prbs | 1 << 16, 12
        cfg[3] = 1 | 2 << 8 | 40 << 16
        cfg[4] = 20000
        cfg[5] = 4 | 3 << 8 | 65535 << 16
        cfg[6] = 3 | 16 << 8
        return cfg, False, [(79, 3), (79, 4), (79, 5)], 3, 5, [2, 5]
    if name == "run_list":
        # Ten one-PRB users a PRB apart in each slot, more than the eight runs kept for the
        # second symbol unless a fade hides some of them.
        prbs = 20
        cfg[0], cfg[1], cfg[2] = 1, prbs, prbs - 1
        cfg[5] = 12 | 1 << 4 | 1 << 8 | 230 << 16
        return cfg, False, [(8, 12), (8, 13), (9, 12), (9, 13)], 10, 0, list(range(0, prbs, 2))
    if name == "high_region":
        # A PUCCH region at the top of a 72-PRB carrier, sent at one RE pair every 8 cycles, so
        # at 4 rows the passes run back to back and a PRB's search has 96 cycles.
        prbs = 72
        cfg[0], cfg[1], cfg[2] = 1, prbs | 64 << 16, prbs - 1
        cfg[5] = 12 | 2 << 8 | 77 << 16
        return cfg, False, [(3, 11), (3, 12), (3, 13)], 8, 0, [64, 68]
    cfg[0], cfg[1], cfg[2] = 1, prbs, prbs - 1
    cfg[5] = 12 | 1 << 4 | 2 << 8 | 77 << 16
    if name == "restart_mid":
        # A PUCCH region of PRB 10 alone, so one early floor sample moves the floor's load.
        cfg[1], cfg[2] = prbs | 10 << 16, 10
        return cfg, False, [(3, 11), (3, 12), (3, 13), (4, 0), (4, 1), (4, 2), (4, 3)], 10, 0, [4, 6]
    return cfg, False, [(3, 11), (3, 12), (3, 13), (4, 0)], 10, 0, [4, 6]


# STIMULUS AND EXPECTATION

def pack_tag(tag):
    return tag.slot | tag.symbol << 7 | tag.prb << 11


def pack_ctl(ctl):
    word = ctl.symbol_last | ctl.replay_end << 1 | ctl.replay << 2
    word |= ctl.last << 3 | ctl.first << 4 | ctl.re << 5 | ctl.pass_ << 9
    return word | pack_tag(ctl.tag) << 13


def pack_result(result):
    mask = (1 << 24) - 1
    word = result.ant0_i & mask | (result.ant0_q & mask) << 24
    word |= (result.ant1_i & mask) << 48 | (result.ant1_q & mask) << 72
    word |= result.symbol_last << 96 | result.prb_last << 97 | result.group_last << 98
    word |= result.shift << 99 | result.group << 103 | pack_tag(result.tag) << 108
    return word


def prepare(name, seed, rows, folder):
    rng = np.random.default_rng(seed)
    cfg, lte, symbols, gap, ready, format2_firsts = make_case(name, rng)
    prbs = cfg[1] & 511
    grid = make_grid(rng, cfg, lte, symbols, prbs, format2_firsts)

    # A restart case turns detection off in a quiet gap before the third symbol. The
    # mid-symbol restart turns it off at the sixth PRB of the third symbol and on again in
    # the ninth. The symbol under way is still written and sent on, so the detector must
    # leave its remaining beats and start from the next PRB 0.
    arrivals = {}
    cycle = 5
    window = None
    for slot, symbol in symbols:
        if name == "restart" and (slot, symbol) == symbols[2]:
            window = (cycle + 3000, cycle + 3600)
            cycle += 3700
        if name == "restart_mid" and (slot, symbol) == symbols[2]:
            window = (cycle + 5 * 12 * gap, cycle + (8 * 12 + 6) * gap)
        for prb in range(prbs):
            beats = quantize(grid[(slot, symbol, prb)])
            for re in range(12):
                last = int(prb == prbs - 1 and re == 11)
                arrivals[cycle] = (correlator.pack_re(*beats[re]), Tag(slot, symbol, prb), last)
                cycle += gap
    on = (lambda c: int(not window[0] <= c < window[1])) if window else 1
    trace = correlator.run_re_path(arrivals, cycle + 30000, rows=rows, lte=int(lte), detection_on=on)

    per_cycle = {}
    for at, row, result in trace["results"]:
        per_cycle.setdefault(at, 0)
        per_cycle[at] |= (pack_result(result) | 1 << 128) << (row * 129)
    for at, data, ctl in trace["raw"]:
        per_cycle.setdefault(at, 0)
        per_cycle[at] |= (data | pack_ctl(ctl) << 64 | 1 << 101) << (rows * 129)
    cycles = max(per_cycle) + 1
    digits = (rows * 129 + 102 + 3) // 4
    with open(os.path.join(folder, "stimulus.hex"), "w") as handle:
        handle.write("".join("%0*x\n" % (digits, per_cycle.get(c, 0)) for c in range(cycles)))
    with open(os.path.join(folder, "config.hex"), "w") as handle:
        handle.write("".join("%08x\n" % word for word in cfg))
    off, back = window if window else (0, 0)
    with open(os.path.join(folder, "header.hex"), "w") as handle:
        handle.write("%08x\n%08x\n%08x\n%08x\n" % (cycles, ready, off, back))

    # The model sees the PRBs in the order of their results, with their pass-0 REs.
    order = []
    results = {}
    symbol_last = {}
    for _, _, result in trace["results"]:
        key = (result.tag.slot, result.tag.symbol, result.tag.prb)
        if key not in results:
            order.append(key)
            results[key] = [[None] * 12 for _ in range(30)]
        results[key][result.group][result.shift] = (result.ant0_i, result.ant0_q, result.ant1_i, result.ant1_q)
        if result.prb_last:
            symbol_last[key] = result.symbol_last
    raw = {}
    for _, data, ctl in trace["raw"]:
        if ctl.pass_ == 0 and not ctl.replay:
            raw.setdefault((ctl.tag.slot, ctl.tag.symbol, ctl.tag.prb), []).append(correlator.unpack_re(data))

    unit = detector.Detector(cfg, rows=rows)
    expected = []
    restart = symbols[3] if name == "restart_mid" else symbols[2]
    for key in order:
        if name == "restart_mid" and key[:2] == symbols[2]:
            continue
        if window and key[:2] == restart and key == next(k for k in order if k[:2] == restart):
            unit = detector.Detector(cfg, rows=rows)
        events, jobs = unit.prb(Tag(*key), results[key], raw[key], symbol_last.get(key, 0))
        for event in events:
            if event.kind == detector.EVENT_DETECTION:
                expected.append("E 0 %d %d %d %d %d %d %d %d %d %d" % (
                    event.tag.slot, event.tag.symbol, event.tag.prb, event.group, event.shift, event.energy,
                    event.ant0_i, event.ant0_q, event.ant1_i, event.ant1_q))
            else:
                expected.append("E 1 %d %d %d" % (event.tag.slot, event.tag.symbol, event.tag.prb))
        for job in jobs:
            expected.append("J %d %d %d %d %d" % (job.tag.slot, job.tag.symbol, job.tag.prb, job.prbs,
                                                  job.second_symbol))
    status = unit.status()
    expected.append("S %d %d %d" % tuple(status))
    return expected


def without_cut_symbol(log, slot, symbol):
    """The log less the events and jobs that a symbol gave before detection off cut it at an
    untimed point. Any that it gives after detection is on again stay in, and fail the run."""
    lines = log.splitlines()
    on = lines.index("ON") if "ON" in lines else len(lines)

    def cut(line):
        words = line.split()
        tag = words[2:4] if line.startswith("E ") else words[1:3] if line.startswith("J ") else None
        return tag == [str(slot), str(symbol)]
    return "\n".join(line for index, line in enumerate(lines) if index > on or not cut(line))


def compare(expected, log):
    got = [line.strip() for line in log.splitlines() if line[:2] in ("E ", "J ", "S ")]
    events = lambda lines: [line for line in lines if line[0] == "E"]
    jobs = lambda lines: [line for line in lines if line[0] == "J"]
    status = lambda lines: [line for line in lines if line[0] == "S"]
    problems = []
    for kind, pick in (("events", events), ("jobs", jobs), ("status", status)):
        if pick(expected) != pick(got):
            first = next((i for i, (a, b) in enumerate(zip(pick(expected), pick(got))) if a != b),
                         min(len(pick(expected)), len(pick(got))))
            problems.append("%s differ at %d: expected %s, got %s" % (
                kind, first, pick(expected)[first:first + 1], pick(got)[first:first + 1]))
    if "DONE" not in log or "Assertion failed" in log:
        problems.append("simulation did not finish cleanly")
    return problems


# BUILD AND RUN

def main():
    parser = argparse.ArgumentParser(description="Detector unit bench against the reference model.")
    parser.add_argument("--rows", type=int, default=4)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1])
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "detector", "unit"))
    args = parser.parse_args()

    failures = ["model: " + text for text in check_model(np.random.default_rng(7))]
    for text in failures:
        print(text)
    sources = [os.path.join(ROOT, source) for source in SOURCES] + [os.path.join(HERE, "detector_tb.sv")]
    binary = unit_sim.build("detector_tb", sources, os.path.join(os.path.abspath(args.build), "rows%d" % args.rows),
                            params={"ROWS": args.rows}, assertions=True)

    cases = ("mixed", "back_to_back", "lte", "settings", "restart", "restart_mid", "run_list", "high_region")
    for name in cases:
        for seed in args.seeds:
            folder = os.path.join(args.build, "rows%d_%s_%d" % (args.rows, name, seed))
            os.makedirs(folder, exist_ok=True)
            expected = prepare(name, seed, args.rows, folder)
            log = subprocess.run([binary], cwd=folder, capture_output=True, text=True).stdout
            if name == "restart_mid":
                log = without_cut_symbol(log, 3, 13)
            problems = compare(expected, log)
            detections = sum(1 for line in expected if line.startswith("E 0"))
            print("%s seed %d: %d detections, %d jobs: %s" % (
                name, seed, detections, sum(1 for line in expected if line[0] == "J"),
                "pass" if not problems else "; ".join(problems)))
            failures += ["%s %d: %s" % (name, seed, p) for p in problems]

    print("%d passed, %d failed" % (len(cases) * len(args.seeds) + 1 - len(set(f.split(":")[0] for f in failures)),
                                    len(set(f.split(":")[0] for f in failures))))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
