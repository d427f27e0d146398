# Row pass, column pass, correction and image exponent
import numpy as np

from .fixed import bit_length, overflows, round_shift, sat
from .fft import fft256
from .grid import band_rows
from .ingest import band_of_row


def row_pass(outbox_re, outbox_im, touched, exponents):
    """Transform the touched rows; stored rows are indexed [row y, column bin k]."""
    rows = np.nonzero(touched)[0]
    stored_re = np.zeros((256, 256), dtype=np.int64)
    stored_im = np.zeros((256, 256), dtype=np.int64)
    row_exponent = np.zeros(256, dtype=np.int64)
    row_max = np.zeros(256, dtype=np.int64)
    if rows.size == 0:
        return stored_re, stored_im, row_exponent, row_max, False

    out_re, out_im, saturated = fft256(outbox_re[rows], outbox_im[rows], [1] * 8)

    # pick the row shift f_y
    peak = np.maximum(np.abs(out_re).max(axis=1), np.abs(out_im).max(axis=1))
    shift = np.zeros(rows.size, dtype=np.int64)
    for f in (2, 1, 0):
        shift = np.where(peak < (1 << (15 + f)), f, shift)
    shift = np.where(peak >= (1 << 18), 3, shift)

    stored_re[rows] = sat(round_shift(out_re, shift[:, None]), 16)
    stored_im[rows] = sat(round_shift(out_im, shift[:, None]), 16)
    row_exponent[rows] = exponents[band_of_row(rows)] + shift
    row_max[rows] = (np.abs(stored_re[rows]) + np.abs(stored_im[rows])).max(axis=1)
    return stored_re, stored_im, row_exponent, row_max, saturated


def column_schedule(touched, row_exponent, row_max, headroom):
    rows = np.nonzero(touched)[0]
    if rows.size == 0:
        return 0, 0, 0, max(0, headroom - 15)
    exponent = int(row_exponent[rows].max())
    bound = int(np.sum((row_max[rows] << 1) >> (exponent - row_exponent[rows])))
    stages = max(0, bit_length(bound) - 17)
    k_img = max(0, bit_length(bound >> stages) + headroom - 15)
    return exponent, bound, stages, k_img


def column_pass(stored_re, stored_im, touched, row_exponent, exponent, stages):
    """Aligned column transform; returns the real part indexed [image column p, image row q]."""
    align = np.where(touched, exponent - row_exponent, 0)[:, None]
    a_re = round_shift(stored_re << 1, align) * touched[:, None]
    a_im = round_shift(stored_im << 1, align) * touched[:, None]
    shifts = [1 if stage < stages else 0 for stage in range(8)]
    out_re, _, saturated = fft256(a_re.T, a_im.T, shifts)
    pixel = np.arange(256) ^ 128
    real = np.empty_like(out_re)
    real[np.ix_(pixel, pixel)] = out_re
    return real, saturated


def correct(real, correction, k_img, flags=None):
    """Apply c[p] then c[q] and round to the 16-bit image indexed [p, q].

    A list passed as flags gets its first entry set when t clamps or a rounded pixel lies beyond 2^15.
    """
    product = round_shift(real * correction[:, None], 14)
    z = round_shift(sat(product, 18) * correction[None, :], 14)
    # Shift by at most 62 to stay within int64. z has at most 18 bits, so every shift from 19 up gives 0.
    pixel = round_shift(z, min(k_img, 62))
    if flags is not None:
        flags[0] |= overflows(product, 18) or bool(np.any(np.abs(pixel) > (1 << 15)))
    return sat(pixel, 16)


def image_exponent(shift, exponent, stages, k_img):
    """E of the rule, sent as 127 when larger, because the header field is an int8."""
    return min(127, (10 + int(shift) - 16) + exponent + 8 - 1 + stages + k_img)
