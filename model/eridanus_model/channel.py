from dataclasses import dataclass

import numpy as np

from .common import round_nearest, saturate, to_unsigned

ANTENNAS = 2
SUBCARRIERS = 12
SAMPLE_BITS = 16


class Grid:
    """Received resource grid of a carrier: complex values per (slot, symbol), antenna and RE."""

    def __init__(self, n_prb):
        self.n_prb = n_prb
        self.symbols = {}

    def symbol(self, slot, symbol):
        key = (slot, symbol)
        if key not in self.symbols:
            self.symbols[key] = np.zeros((ANTENNAS, self.n_prb * SUBCARRIERS), dtype=np.complex128)
        return self.symbols[key]

    def add(self, slot, symbol, prb, values, gains):
        """Add one PRB's 12 transmitted values through the per-antenna gains."""
        row = self.symbol(slot, symbol)
        start = prb * SUBCARRIERS
        for antenna in range(ANTENNAS):
            row[antenna, start:start + SUBCARRIERS] += gains[antenna] * np.asarray(values)

    def keys(self):
        return sorted(self.symbols)


def user_gains(rng, power_db, antennas=ANTENNAS):
    """Random-phase gains of the given power (dB relative to unit amplitude) per antenna."""
    amplitude = 10.0 ** (power_db / 20.0)
    phases = rng.uniform(0.0, 2.0 * np.pi, antennas)
    return amplitude * np.exp(1j * phases)


def add_shared_data(grid, rng, slot, symbol, prbs, power_db):
    """Random QPSK of the shared channel on the given PRBs, one random gain per antenna and PRB."""
    for prb in prbs:
        bits = rng.integers(0, 2, (2, SUBCARRIERS))
        values = ((1 - 2 * bits[0]) + 1j * (1 - 2 * bits[1])) / np.sqrt(2.0)
        grid.add(slot, symbol, prb, values, user_gains(rng, power_db))


def add_noise(grid, rng, noise_db):
    """Complex white noise of the given total power per RE (dB relative to unit power)."""
    sigma = np.sqrt(10.0 ** (noise_db / 10.0) / 2.0)
    for key in grid.keys():
        row = grid.symbols[key]
        noise = rng.normal(0.0, sigma, row.shape) + 1j * rng.normal(0.0, sigma, row.shape)
        grid.symbols[key] = row + noise


def quantize(values, scale):
    """Complex values to (I, Q) 16-bit sample arrays."""
    i = saturate(round_nearest(np.real(values) * scale), SAMPLE_BITS)
    q = saturate(round_nearest(np.imag(values) * scale), SAMPLE_BITS)
    return i, q


def samples(grid, scale):
    """Quantized samples per (slot, symbol): int64 array [antenna, RE, I/Q]."""
    result = {}
    for key in grid.keys():
        i, q = quantize(grid.symbols[key], scale)
        result[key] = np.stack([i, q], axis=-1)
    return result


# PORT BEATS

@dataclass
class ReBeat:
    idle: int                                    # cycles with tvalid low before the beat
    data: int                                    # s_re_tdata
    user: int                                    # s_re_tuser
    last: bool
    cycle: int = 0                               # arrival cycle from the first traffic cycle

    @property
    def slot(self):
        return self.user & 0x7F

    @property
    def symbol(self):
        return (self.user >> 7) & 0xF

    @property
    def prb(self):
        return (self.user >> 11) & 0x1FF


@dataclass
class LlrBeat:
    idle: int                                    # cycles before tvalid, from the previous acceptance
    data: int                                    # s_llr_tdata
    last: bool
    at_once: bool = False                        # must be taken in the first cycle it is offered


def re_user(slot, symbol, prb):
    return (slot & 0x7F) | ((symbol & 0xF) << 7) | ((prb & 0x1FF) << 11)


def re_data(ant0_i, ant0_q, ant1_i, ant1_q):
    return (to_unsigned(int(ant0_i), 16) | (to_unsigned(int(ant0_q), 16) << 16)
            | (to_unsigned(int(ant1_i), 16) << 32) | (to_unsigned(int(ant1_q), 16) << 48))


def symbol_beats(slot, symbol, samples, idle):
    """Beats of one symbol from int samples [antenna, RE, I/Q]; idle is an int or a per-beat list."""
    count = samples.shape[1]
    beats = []
    for k in range(count):
        gap = idle[k] if isinstance(idle, (list, tuple, np.ndarray)) else idle
        beats.append(ReBeat(
            idle=int(gap),
            data=re_data(samples[0, k, 0], samples[0, k, 1], samples[1, k, 0], samples[1, k, 1]),
            user=re_user(slot, symbol, k // SUBCARRIERS),
            last=(k == count - 1),
        ))
    return beats


def number_cycles(beats):
    """Fill in arrival cycles: beat k arrives idle_k cycles after beat k - 1 (or after cycle 0)."""
    cycle = -1
    for beat in beats:
        cycle += beat.idle + 1
        beat.cycle = cycle
    return beats


def pack_llrs(llrs):
    """Eight signed 8-bit LLRs a beat, LLR 8b + j in bits [8j + 7 : 8j]."""
    llrs = [int(x) for x in llrs]
    words = []
    for start in range(0, len(llrs), 8):
        word = 0
        for j, value in enumerate(llrs[start:start + 8]):
            word |= to_unsigned(value, 8) << (8 * j)
        words.append(word)
    return words
