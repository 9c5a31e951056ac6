"""Reed-Muller codes of the format 2 payloads and the decoder of the soft path.

The (32, O) basis is TS 38.212 table 5.3.3.3-1 (the same values as TS 36.212 table
5.2.2.6.4-1). The LTE (20, A) basis of TS 36.212 table 5.2.3.3-1 has the same first 11
columns on its 20 rows, so for A <= 11 the (20, A) code is the (32, A) code on rows 0 to 19.

Decoder, bit-exact with the hardware
------------------------------------
The input is 32 signed 8-bit LLRs (positive means bit 0), position i holding row i. Row i
has a label b(i) (columns 1 to 5, bit k of b is column k + 1) and mask bits g(i) (columns
6 to 10). For each mask m the LLRs are sign-flipped by (-1)^(m.g(i)), placed at R[b(i)]
and transformed, F_m[u] = sum_b R[b] (-1)^(u.b), in exact integer arithmetic. The
candidate (m, u) with the largest |F_m[u]| wins. Masks run from 0 to 2^(A-6) - 1 (only 0
for A <= 6) and u from 0 to 2^(min(A, 6) - 1) - 1. A tie goes to the lower mask, then to
the lower u. The decoded bits are a_0 = (F < 0), a_(k+1) = bit k of u, a_(6+j) = bit j of m,
and the metric is |F| of the winner.
"""

import numpy as np

ROWS = 32
COLUMNS = 11
LTE_ROWS = 20
MAX_A = 11

# TS 38.212 table 5.3.3.3-1, row i, columns M_(i,0) to M_(i,10)
BASIS = (
    (1, 1, 0, 0, 0, 0, 0, 0, 0, 0, 1),
    (1, 1, 1, 0, 0, 0, 0, 0, 0, 1, 1),
    (1, 0, 0, 1, 0, 0, 1, 0, 1, 1, 1),
    (1, 0, 1, 1, 0, 0, 0, 0, 1, 0, 1),
    (1, 1, 1, 1, 0, 0, 0, 1, 0, 0, 1),
    (1, 1, 0, 0, 1, 0, 1, 1, 1, 0, 1),
    (1, 0, 1, 0, 1, 0, 1, 0, 1, 1, 1),
    (1, 0, 0, 1, 1, 0, 0, 1, 1, 0, 1),
    (1, 1, 0, 1, 1, 0, 0, 1, 0, 1, 1),
    (1, 0, 1, 1, 1, 0, 1, 0, 0, 1, 1),
    (1, 0, 1, 0, 0, 1, 1, 1, 0, 1, 1),
    (1, 1, 1, 0, 0, 1, 1, 0, 1, 0, 1),
    (1, 0, 0, 1, 0, 1, 0, 1, 1, 1, 1),
    (1, 1, 0, 1, 0, 1, 0, 1, 0, 1, 1),
    (1, 0, 0, 0, 1, 1, 0, 1, 0, 0, 1),
    (1, 1, 0, 0, 1, 1, 1, 1, 0, 1, 1),
    (1, 1, 1, 0, 1, 1, 1, 0, 0, 1, 0),
    (1, 0, 0, 1, 1, 1, 0, 0, 1, 0, 0),
    (1, 1, 0, 1, 1, 1, 1, 1, 0, 0, 0),
    (1, 0, 0, 0, 0, 1, 1, 0, 0, 0, 0),
    (1, 0, 1, 0, 0, 0, 1, 0, 0, 0, 1),
    (1, 1, 0, 1, 0, 0, 0, 0, 0, 1, 1),
    (1, 0, 0, 0, 1, 0, 0, 1, 1, 0, 1),
    (1, 1, 1, 0, 1, 0, 0, 0, 1, 1, 1),
    (1, 1, 1, 1, 1, 0, 1, 1, 1, 1, 0),
    (1, 1, 0, 0, 0, 1, 1, 1, 0, 0, 1),
    (1, 0, 1, 1, 0, 1, 0, 0, 1, 1, 0),
    (1, 1, 1, 1, 0, 1, 0, 1, 1, 1, 0),
    (1, 0, 1, 0, 1, 1, 1, 0, 1, 0, 0),
    (1, 0, 1, 1, 1, 1, 1, 1, 1, 0, 0),
    (1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1),
    (1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0),
)


def label(row):
    """b(i): columns 1 to 5 of a row, column k + 1 in bit k."""
    return sum(BASIS[row][k + 1] << k for k in range(5))


def mask_bits(row):
    """g(i): columns 6 to 10 of a row, column 6 + j in bit j."""
    return sum(BASIS[row][6 + j] << j for j in range(5))


LABELS = tuple(label(row) for row in range(ROWS))
MASK_BITS = tuple(mask_bits(row) for row in range(ROWS))
ROW_OF_LABEL = tuple(LABELS.index(b) for b in range(ROWS))


# ENCODERS

def encode(payload, rows=ROWS):
    """Coded bits d_0 .. d_(rows-1) of a payload a_0 .. a_(A-1), A <= 11."""
    payload = [int(bit) & 1 for bit in payload]
    if not 1 <= len(payload) <= MAX_A:
        raise ValueError("RM payload of %d bits" % len(payload))
    coded = []
    for row in range(rows):
        bit = 0
        for n, a in enumerate(payload):
            bit ^= a & BASIS[row][n]
        coded.append(bit)
    return np.array(coded, dtype=np.int64)


def encode_lte(payload):
    """The 20 bits of the LTE (20, A) code, A <= 11."""
    return encode(payload, LTE_ROWS)


def rate_match(coded, e):
    """f_k = d_(k mod 32) for k < E (TS 38.212 clause 5.4.3)."""
    return np.array([coded[k % ROWS] for k in range(e)], dtype=np.int64)


# DECODER

def _transform(values):
    """Walsh-Hadamard transform in exact integers, F[u] = sum_b R[b] (-1)^(u.b)."""
    values = [int(v) for v in values]
    size = len(values)
    step = 1
    while step < size:
        for start in range(0, size, 2 * step):
            for k in range(start, start + step):
                a = values[k]
                b = values[k + step]
                values[k] = a + b
                values[k + step] = a - b
        step *= 2
    return values


def decode(llrs, a):
    """Decode 32 LLRs (row order) for an A-bit payload.

    Returns (payload bits a_0 .. a_(A-1), metric). Rows the code does not use must hold 0
    (rows 20 to 31 of the (20, A) code).
    """
    if not 1 <= a <= MAX_A:
        raise ValueError("RM payload of %d bits" % a)
    llrs = [int(v) for v in llrs]
    masks = 1 << max(a - 6, 0)
    words = 1 << (min(a, 6) - 1)
    best = None
    for m in range(masks):
        spread = [0] * ROWS
        for row in range(ROWS):
            sign = bin(m & MASK_BITS[row]).count("1") & 1
            spread[LABELS[row]] = -llrs[row] if sign else llrs[row]
        transform = _transform(spread)
        for u in range(words):
            magnitude = abs(transform[u])
            if best is None or magnitude > best[0]:
                best = (magnitude, m, u, transform[u] < 0)
    magnitude, m, u, negative = best
    bits = [int(negative)]
    bits += [(u >> k) & 1 for k in range(5)]
    bits += [(m >> j) & 1 for j in range(5)]
    return bits[:a], magnitude


def payload_word(bits):
    """The decode result's payload field: a_0 in bit 0."""
    return sum(int(bit) << position for position, bit in enumerate(bits))


def minimum_distance(a=MAX_A, rows=ROWS):
    """Smallest weight of a nonzero codeword, for checking the basis table."""
    best = rows
    for value in range(1, 1 << a):
        bits = [(value >> n) & 1 for n in range(a)]
        best = min(best, int(encode(bits, rows).sum()))
    return best
