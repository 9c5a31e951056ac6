import numpy as np


def _is_array(x):
    return isinstance(x, np.ndarray)


def _as_int64(x):
    return np.asarray(x, dtype=np.int64)


# TWO'S COMPLEMENT

def truncate(x, bits):
    """Keep the low `bits` bits and read them back as a signed number."""
    if x.__class__ is int:
        u = x & ((1 << bits) - 1)
        return u - (1 << bits) if u >> (bits - 1) else u
    if _is_array(x):
        x = _as_int64(x)
        mask = np.int64((1 << bits) - 1)
        u = x & mask
        return np.where(u >= (1 << (bits - 1)), u - (1 << bits), u)
    u = int(x) & ((1 << bits) - 1)
    return u - (1 << bits) if u >= 1 << (bits - 1) else u


def truncate_unsigned(x, bits):
    """Keep the low `bits` bits as an unsigned number."""
    if _is_array(x):
        return _as_int64(x) & np.int64((1 << bits) - 1)
    return int(x) & ((1 << bits) - 1)


def to_unsigned(x, bits):
    """Two's complement code of a signed value in `bits` bits (no range check)."""
    return truncate_unsigned(x, bits)


def saturate(x, bits):
    """Clip to the signed range of `bits` bits."""
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if _is_array(x):
        return np.clip(_as_int64(x), low, high)
    return min(max(int(x), low), high)


# SHIFTS AND ROUNDING

def shift_right(x, shift):
    """Arithmetic shift right, rounding towards minus infinity."""
    if shift == 0:
        return x
    if _is_array(x):
        return _as_int64(x) >> shift
    return int(x) >> shift


def round_shift(x, shift):
    """Divide by 2**shift and round to nearest, halves away from zero."""
    if shift == 0:
        return x
    half = 1 << (shift - 1)
    if _is_array(x):
        x = _as_int64(x)
        magnitude = (np.abs(x) + half) >> shift
        return np.where(x < 0, -magnitude, magnitude)
    x = int(x)
    magnitude = (abs(x) + half) >> shift
    return -magnitude if x < 0 else magnitude


def round_nearest(value):
    """Round a real value to the nearest integer, halves away from zero."""
    if _is_array(value):
        value = np.asarray(value, dtype=np.float64)
        return (np.sign(value) * np.floor(np.abs(value) + 0.5)).astype(np.int64)
    magnitude = int(abs(value) + 0.5)
    return -magnitude if value < 0 else magnitude


# PACKING

def hex_word(value, bits):
    """Fixed-width lower-case hex of an unsigned value."""
    digits = (bits + 3) // 4
    return format(to_unsigned(int(value), bits), "0%dx" % digits)
