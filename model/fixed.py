# Rounding and saturation
import numpy as np


def sat(x, bits):
    limit = (1 << (bits - 1)) - 1
    return np.clip(x, -limit, limit)


def overflows(x, bits):
    limit = (1 << (bits - 1)) - 1
    return bool(np.any((x > limit) | (x < -limit)))


def round_shift(x, shift):
    """Add half and shift right arithmetically; shift may be an array, zero means no rounding."""
    x = np.asarray(x, dtype=np.int64)
    shift = np.asarray(shift, dtype=np.int64)
    if shift.ndim == 0:
        s = int(shift)
        if s == 0:
            return x
        if s > 62:
            # Work in Python integers, because half no longer fits int64
            return ((x.astype(object) + (1 << (s - 1))) >> s).astype(np.int64)
        return (x + (1 << (s - 1))) >> s
    half = np.where(shift > 0, np.left_shift(1, np.maximum(shift - 1, 0)), 0)
    return (x + half) >> shift


def bit_length(value):
    return int(value).bit_length()


def bit_reverse8(index):
    index = np.asarray(index, dtype=np.int64)
    out = np.zeros_like(index)
    for bit in range(8):
        out |= ((index >> bit) & 1) << (7 - bit)
    return out
