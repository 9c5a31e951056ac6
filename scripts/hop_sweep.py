#!/usr/bin/env python3
"""Model sweep of two format 1 users at first shifts 0 and 6 of one PRB and group.

Each seed draws a slot after a slot of noise (standard deviation 250 in I and Q): random hops
from symbol 1 on, two distinct cover codes, differing bits, and channels of random phase on
each antenna. It counts the seeds whose model reports are exactly the two users sent.

    python3 scripts/hop_sweep.py random 15 1000    magnitudes 0.8 to 1.2, amplitudes 3,600 and 3,400
    python3 scripts/hop_sweep.py phase 15 1000     magnitude 1 on both antennas, both at 3,600

The second form leaves the users only their inter-antenna phases to tell them apart.
"""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import make_cases as cases  # noqa: E402
from eridanus_model import top  # noqa: E402

LANES = 24


def exact(seed, magnitudes=None, amplitudes=(3600.0, 3400.0)):
    rng = np.random.default_rng(seed)
    channels = np.random.default_rng(seed + 7777)
    cell = cases.Cell(n_prb=12, hopping_id=606)
    hops = (0,) + tuple(int(hop) for hop in rng.integers(0, 12, 13))
    covers = tuple(int(cover) for cover in rng.choice(6, 2, replace=False))
    users = []
    for name, m0, amplitude, cover, bits in zip("AB", (0, 6), amplitudes, covers, ((0,), (1,))):
        size = channels.uniform(0.8, 1.2, 2) if magnitudes is None else np.asarray(magnitudes)
        phase = channels.uniform(0.0, 2.0 * np.pi, 2)
        users.append(cases.HoppedFormat1(prb=10, slot=2, start=0, symbols=12, m0=m0, occ=cover, bits=bits,
                                         gains=tuple(amplitude / cases.SCALE * size * np.exp(1j * phase)),
                                         hops=hops, name=name))
    words = cases.config_words(12, candidates=dict(f1_start=0, f1_length=12, f0_start=12, f0_two=0, f0_on=0,
                                                   two_bits=0))
    symbols = cases.nr_symbols(1, range(14)) + cases.nr_symbols(2, range(14))
    beats = cases.transmit(cell, users, symbols, rng, noise_db=cases.noise_power_db(250.0),
                           idle=cases.passes(LANES) + 1, calibrate=False)
    expected = top.run(top.Case("sweep", LANES, words, beats))
    try:
        cases.check_exact_reports("sweep", users, expected, cell, words)
    except ValueError:
        return False
    return True


def main(argv):
    if len(argv) != 4 or argv[1] not in ("random", "phase"):
        raise SystemExit(__doc__)
    mode, count, first = argv[1], int(argv[2]), int(argv[3])
    passed = 0
    for seed in range(first, first + count):
        if mode == "random":
            ok = exact(seed)
        else:
            ok = exact(seed, magnitudes=(1.0, 1.0), amplitudes=(3600.0, 3600.0))
        passed += ok
        if not ok:
            print("seed %d: the reports are not the two users sent" % seed)
    print("%s: %d of %d seeds exact" % (mode, passed, count))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
