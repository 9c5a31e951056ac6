"""Polar decoder: UCI code construction, encoder and the bit-exact CA-SCL list decoder.

The decoder follows the hardware's arithmetic exactly. It is written as a plain
successive-cancellation list decoder over whole arrays, because the order in which the
hardware computes its words does not change any value.

Conventions
-----------
* LLRs are positive for bit 0. Channel LLRs are signed 8-bit; the decoder clips them to
  +-63 as it reads them.
* Every LLR inside the decoder is a sign and a 6-bit magnitude, so every f and g result
  saturates to +-63.
* Path metrics are unsigned 16-bit and saturate at 65535.
* Payload bit i is the first-transmitted payload bit a_i (TS 38.212 clause 6.3.1.2.1).
"""

import numpy as np
from py3gpp.helper import frozen_pos_table

from .soft import SUBBLOCK_INVERSE

LIST = 8
LLR_LIMIT = 63                                   # magnitude limit of every LLR in the decoder
METRIC_MAX = 0xFFFF
MIN_LOG2N = 5
MAX_LOG2N = 10
MIN_A = 12
MAX_A = 64

FROZEN = 0
INFO = 1
PARITY = 2

# TS 38.212 clause 5.1: generator polynomials without their leading term
CRC_LOW_TERMS = {6: 0b100001, 11: 0b11000100001}


def reliability_sequence():
    """Q_0 .. Q_1023 of TS 38.212 table 5.3.1.2-1, in order of increasing reliability."""
    return [int(q) for q in frozen_pos_table]


def reliability_rank():
    """Inverse of `reliability_sequence`: the rank of each bit index."""
    rank = [0] * 1024
    for position, index in enumerate(reliability_sequence()):
        rank[index] = position
    return rank


def crc_length(a):
    """CRC bits L of TS 38.212 clause 6.3.1.2.1 (no code-block segmentation below 360 bits)."""
    return 6 if a <= 19 else 11


def parity_counts(a, e):
    """(n_PC, n_PC^wm) of TS 38.212 clause 6.3.1.3.1 for payload size a and length e."""
    if a > 19:
        return 0, 0
    k = a + crc_length(a)
    return 3, 1 if e - k + 3 > 192 else 0


def circular_position(d, log2n):
    """Position in the circular buffer of mother-code bit d (inverse of J of clause 5.4.1.1)."""
    shift = log2n - 5
    return (SUBBLOCK_INVERSE[d >> shift] << shift) | (d & ((1 << shift) - 1))


def excluded(d, log2n, k, e):
    """True where rate matching removes bit index d from the candidates (Q_F,tmp of 5.4.1.1)."""
    n = 1 << log2n
    if e >= n:
        return False
    if 16 * k <= 7 * e:
        if circular_position(d, log2n) < n - e:
            return True
        if 4 * e >= 3 * n:
            extra = (3 * n - 2 * e + 3) // 4
        else:
            extra = (9 * n - 4 * e + 15) // 16
        return d < extra
    return circular_position(d, log2n) >= e


class Construction:
    """Bit types of one UCI polar code, as the hardware derives them.

    The hardware walks the reliability sequence from its most reliable end and stops at the
    (K + n_PC)-th usable index. `threshold` is the sequence position reached, `pc_indices`
    the parity-check positions, and `types` the FROZEN, INFO or PARITY type of each of the
    N bit indices. `valid` is False when the code cannot be built (too few usable indices).
    """

    def __init__(self, log2n, a, e):
        self.log2n = log2n
        self.n = 1 << log2n
        self.a = a
        self.e = e
        self.crc = crc_length(a)
        self.k = a + self.crc
        self.n_pc, self.n_wm = parity_counts(a, e)
        wanted = self.k + self.n_pc
        selected = []
        self.threshold = None
        self.scan_length = 0
        for position in range(1023, -1, -1):
            self.scan_length += 1
            index = frozen_pos_table[position]
            if index >= self.n or excluded(index, log2n, self.k, e):
                continue
            selected.append(int(index))
            if len(selected) == wanted:
                self.threshold = position
                break
        self.valid = self.threshold is not None
        self.pc_indices = []
        if self.valid and self.n_pc:
            self.pc_indices = selected[self.k + self.n_wm:]
            if self.n_wm:
                most_reliable = selected[:self.k]
                weights = [bin(index).count("1") for index in most_reliable]
                self.pc_indices.append(most_reliable[weights.index(min(weights))])
        self.types = [FROZEN] * self.n
        if self.valid:
            for index in selected:
                self.types[index] = PARITY if index in self.pc_indices else INFO

    def info_indices(self):
        return [i for i, t in enumerate(self.types) if t == INFO]


def crc_remainder(bits, length):
    """Remainder of the CRC division of `bits`, fed first bit first, with a zero start."""
    low = CRC_LOW_TERMS[length]
    mask = (1 << length) - 1
    state = 0
    for bit in bits:
        feedback = ((state >> (length - 1)) & 1) ^ int(bit)
        state = (state << 1) & mask
        if feedback:
            state ^= low
    return state


def attach_crc(payload, length):
    """Payload followed by its CRC, most significant parity bit first."""
    state = crc_remainder(payload, length)
    return list(payload) + [(state >> (length - 1 - i)) & 1 for i in range(length)]


def polar_transform(u):
    """x = u G_N with G_N the n-fold Kronecker power of [[1, 0], [1, 1]]."""
    x = np.array(u, dtype=np.int64) & 1
    n = len(x)
    half = 1
    while half < n:
        x = x.reshape(-1, 2, half)
        x[:, 0, :] ^= x[:, 1, :]
        x = x.reshape(n)
        half *= 2
    return x


def encode(payload, log2n, e):
    """Mother codeword x (N bits) of payload bits a_0 .. a_(A-1) for rate-matched length e.

    Builds u of clause 5.3.1.2 with the CRC of clause 6.3.1.2.1, no input interleaving and
    the parity-check bits of the cyclic shift register, then x = u G_N.
    """
    code = Construction(log2n, len(payload), e)
    if not code.valid:
        raise ValueError("no polar code for these parameters")
    info = attach_crc(payload, code.crc)
    u = [0] * code.n
    register = 0
    k = 0
    for index in range(code.n):
        register = (register >> 1) | ((register & 1) << 4)
        if code.types[index] == PARITY:
            u[index] = register & 1
        elif code.types[index] == INFO:
            u[index] = info[k]
            k += 1
            register ^= u[index]
    return polar_transform(u)


# FIXED-POINT KERNELS

def _f(a, b):
    magnitude = np.minimum(np.minimum(np.abs(a), np.abs(b)), LLR_LIMIT)
    return np.where((a < 0) != (b < 0), -magnitude, magnitude)


def _g(a, b, beta):
    return np.clip(np.where(beta != 0, b - a, b + a), -LLR_LIMIT, LLR_LIMIT)


def _trailing_zeros(value):
    return (value & -value).bit_length() - 1


class _Paths:
    """State of the eight list paths, indexed by slot."""

    def __init__(self, log2n):
        self.alpha = [np.zeros((LIST, 1 << s), dtype=np.int64) for s in range(log2n)]
        self.beta = [np.zeros((LIST, 1 << s), dtype=np.int64) for s in range(log2n)]
        self.valid = np.zeros(LIST, dtype=bool)
        self.valid[0] = True
        self.metric = np.zeros(LIST, dtype=np.int64)
        self.parity = np.zeros(LIST, dtype=np.int64)
        self.crc = np.zeros(LIST, dtype=np.int64)
        self.bits = np.zeros((LIST, MAX_A + 11), dtype=np.int64)

    def reorder(self, parent):
        for s in range(len(self.alpha)):
            self.alpha[s] = self.alpha[s][parent]
            self.beta[s] = self.beta[s][parent]
        self.metric = self.metric[parent]
        self.parity = self.parity[parent]
        self.crc = self.crc[parent]
        self.bits = self.bits[parent]


def select(valid, metric, llr):
    """Survivors of one information bit.

    Each valid slot p offers its hard decision with metric PM_p and the other bit with
    PM_p + |llr_p| (saturated). Candidates are ordered by metric, then slot, then the hard
    decision first; the first eight survive. A slot keeps its own surviving child (bit 0 if
    both survive); the bit-1 children of slots with two survivors take the free slots, the
    lowest such parent the lowest free slot. Returns (parent, bit, metric, valid) per slot.
    """
    hard = (llr < 0).astype(np.int64)
    magnitude = np.abs(llr)
    candidates = []
    for p in range(LIST):
        if valid[p]:
            candidates.append((int(metric[p]), p, 0, int(hard[p])))
            other = min(int(metric[p]) + int(magnitude[p]), METRIC_MAX)
            candidates.append((other, p, 1, 1 - int(hard[p])))
    candidates.sort()
    survivors = candidates[:LIST]
    children = {p: {} for p in range(LIST)}
    for value, p, _, bit in survivors:
        children[p][bit] = value
    parent = list(range(LIST))
    bit = [0] * LIST
    new_metric = [0] * LIST
    new_valid = [False] * LIST
    free = [p for p in range(LIST) if not children[p]]
    for p in range(LIST):
        if not children[p]:
            continue
        chosen = 0 if 0 in children[p] else 1
        bit[p] = chosen
        new_metric[p] = children[p][chosen]
        new_valid[p] = True
    for p in range(LIST):
        if len(children[p]) == 2:
            slot = free.pop(0)
            parent[slot] = p
            bit[slot] = 1
            new_metric[slot] = children[p][1]
            new_valid[slot] = True
    return (np.array(parent), np.array(bit, dtype=np.int64),
            np.array(new_metric, dtype=np.int64), np.array(new_valid, dtype=bool))


def decode(llrs, log2n, a, e, trace=None):
    """Decode one codeword as the hardware does.

    llrs: the N mother-code LLRs d_0 .. d_(N-1) (signed 8-bit, positive for bit 0).
    Returns (payload, crc_ok, metric): payload is a list of the A decoded bits, crc_ok is
    True when the chosen path passes the CRC, metric its 16-bit path metric. The chosen
    path is the best-metric path that passes the CRC (lowest slot on a tie), or the best
    path overall when none passes. Raises ValueError when the code cannot be built.
    If `trace` is a list, one (leaf, type, llrs of the eight slots, valid) tuple per bit
    index is appended to it.
    """
    code = Construction(log2n, a, e)
    if not code.valid:
        raise ValueError("no polar code for these parameters")
    n = code.n
    channel = np.clip(np.array(llrs[:n], dtype=np.int64), -LLR_LIMIT, LLR_LIMIT)
    channel = np.broadcast_to(channel, (LIST, n))
    paths = _Paths(log2n)
    info_count = 0
    for leaf in range(n):
        if leaf == 0:
            top = log2n - 1
            parent = channel
            paths.alpha[top] = _f(parent[:, :n // 2], parent[:, n // 2:])
        else:
            top = _trailing_zeros(leaf)
            parent = channel if top == log2n - 1 else paths.alpha[top + 1]
            size = 1 << top
            paths.alpha[top] = _g(parent[:, :size], parent[:, size:], paths.beta[top])
        for s in range(top - 1, -1, -1):
            size = 1 << s
            paths.alpha[s] = _f(paths.alpha[s + 1][:, :size], paths.alpha[s + 1][:, size:])
        llr = paths.alpha[0][:, 0].copy()
        kind = code.types[leaf]
        if trace is not None:
            trace.append((leaf, kind, llr.copy(), paths.valid.copy()))
        if code.n_pc:
            paths.parity = (paths.parity >> 1) | ((paths.parity & 1) << 4)
        if kind == INFO:
            parent_slot, u, new_metric, new_valid = select(paths.valid, paths.metric, llr)
            paths.reorder(parent_slot)
            paths.metric = new_metric
            paths.valid = new_valid
            if info_count < a:
                paths.bits[:, info_count] = u
            paths.parity ^= u
            feedback = ((paths.crc >> (code.crc - 1)) & 1) ^ u
            paths.crc = ((paths.crc << 1) & ((1 << code.crc) - 1)) ^ (feedback * CRC_LOW_TERMS[code.crc])
            info_count += 1
        else:
            u = (paths.parity & 1) if kind == PARITY else np.zeros(LIST, dtype=np.int64)
            hard = (llr < 0).astype(np.int64)
            penalty = np.where(hard != u, np.abs(llr), 0)
            paths.metric = np.minimum(paths.metric + penalty, METRIC_MAX)
        partial = u.reshape(LIST, 1)
        s = 0
        while s < log2n and (leaf >> s) & 1:
            partial = np.concatenate([paths.beta[s] ^ partial, partial], axis=1)
            s += 1
        if s < log2n:
            paths.beta[s] = partial
    best = None
    for slot in range(LIST):
        if not paths.valid[slot]:
            continue
        key = (int(paths.crc[slot] != 0), int(paths.metric[slot]), slot)
        if best is None or key < best:
            best = key
    slot = best[2]
    payload = [int(b) for b in paths.bits[slot, :a]]
    return payload, paths.crc[slot] == 0, int(paths.metric[slot])


def job_ok(code, log2n, a, e):
    """True when the decoder takes a job with these fields rather than rejecting it."""
    return code == 2 and MIN_LOG2N <= log2n <= MAX_LOG2N and MIN_A <= a <= MAX_A and e != 0


def result(llrs, code, log2n, a, e):
    """The decoder's result fields for a job: (payload word, crc_ok, metric).

    A job with fields out of range, or whose code cannot be built, gives a zero payload,
    crc_ok False and metric 65535.
    """
    if not job_ok(code, log2n, a, e) or not Construction(log2n, a, e).valid:
        return 0, False, METRIC_MAX
    payload, crc_ok, metric = decode(llrs, log2n, a, e)
    return pack_payload(payload), bool(crc_ok), metric


def pack_payload(bits):
    """Payload bits as the 64-bit result field (bit i = payload bit i)."""
    word = 0
    for i, bit in enumerate(bits):
        word |= int(bit) << i
    return word
