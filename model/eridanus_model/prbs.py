import numpy as np

NC = 1600
LENGTH = 31
STEP = 28
MASK31 = (1 << LENGTH) - 1
MASK28 = (1 << STEP) - 1

_x1_cache = np.zeros(0, dtype=np.uint8)


# Both registers step 28 bits at a time as Python ints. The x1 run after Nc is the same for
# every c_init, so it is computed once and cached.
def _run(state, count, taps):
    """Bits state(0 .. count-1) of a 31-bit recursion with the given feedback taps."""
    words = []
    produced = 0
    register = state
    while produced < count:
        new = 0
        for tap in taps:
            new ^= register >> tap
        new &= MASK28
        words.append(register & MASK28)
        register = (register >> STEP) | (new << (LENGTH - STEP))
        produced += STEP
    stream = np.array(words, dtype=np.uint32)
    bits = ((stream[:, None] >> np.arange(STEP, dtype=np.uint32)) & 1).astype(np.uint8)
    return bits.reshape(-1)[:count]


def _x1(count):
    global _x1_cache
    if _x1_cache.size < NC + count:
        size = max(NC + count, 2 * _x1_cache.size, 8192)
        _x1_cache = _run(1, size, (0, 3))
    return _x1_cache[NC:NC + count]


def sequence(c_init, count, offset=0):
    """c(offset) .. c(offset + count - 1) of TS 38.211 clause 5.2.1 for a c_init, as uint8."""
    if count <= 0:
        return np.zeros(0, dtype=np.uint8)
    x1 = _x1(offset + count)[offset:]
    x2 = _run(int(c_init) & MASK31, NC + offset + count, (0, 1, 2, 3))[NC + offset:]
    return x1 ^ x2


def sequence_reference(c_init, count):
    """Bit-serial form of the recursion, for checking `sequence`."""
    total = NC + count + LENGTH
    x1 = [0] * total
    x2 = [0] * total
    x1[0] = 1
    for i in range(LENGTH):
        x2[i] = (c_init >> i) & 1
    for n in range(total - LENGTH):
        x1[n + 31] = (x1[n + 3] + x1[n]) % 2
        x2[n + 31] = (x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2
    return np.array([(x1[n + NC] + x2[n + NC]) % 2 for n in range(count)], dtype=np.uint8)

