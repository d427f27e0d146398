# Ingest arithmetic: flags, gains, Stokes I, u and v, binning
from dataclasses import dataclass, field

import numpy as np

from .fixed import round_shift, sat

CHANNELS = 32
BANDS = 8
INVALID = -32768
SPEED_OF_LIGHT = 299792458.0


@dataclass
class Calibration:
    gains: np.ndarray                # (antennas, pol, part) Q2.15
    positions: np.ndarray            # (antennas, axis) Q8.8 metres
    scale: np.ndarray                # (32,) Q3.15 cells per metre
    shift: np.ndarray                # (32,) s_c
    antenna_mask: np.ndarray         # (264,) True = flagged
    channel_mask: np.ndarray         # (32,) True = flagged
    headroom: int = 0
    extra: dict = field(default_factory=dict)


def channel_scale(frequencies_hz):
    cells_per_metre = 2.0 * np.asarray(frequencies_hz) / SPEED_OF_LIGHT
    return np.floor(cells_per_metre * 32768 + 0.5).astype(np.int64)


def band_of_row(row):
    return ((np.asarray(row) - 16) % 256) >> 5


def mirror_band(band):
    return (6 - np.asarray(band)) % 8


def centre(coordinate):
    return (np.asarray(coordinate) + 64) >> 7


def gain_product(gains, p, q, pol):
    """G = g_p conj(g_q), rounded to Q2.15."""
    pr, pi = gains[p, pol, 0], gains[p, pol, 1]
    qr, qi = gains[q, pol, 0], gains[q, pol, 1]
    real = pr * qr + pi * qi
    imag = pi * qr - pr * qi
    return sat(round_shift(real, 15), 18), sat(round_shift(imag, 15), 18)


def uv(positions, scale, p, q):
    """u and v in Q.7 cells, full width, shape (baselines, channels)."""
    dx = (positions[p, 0] - positions[q, 0])[:, None]
    dy = (positions[p, 1] - positions[q, 1])[:, None]
    u = round_shift(dx * scale[None, :], 16)
    v = round_shift(dy * scale[None, :], 16)
    return u, v


def process(calibration, p, q, samples, bin_rule="standard"):
    """Run the ingest over samples (baselines, 32, 4) of baselines p < q.

    Returns a dict of arrays of shape (baselines, channels): re, im, u, v, row, col,
    written (record produced) and the two bins of each record.
    """
    p = np.asarray(p, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    samples = np.asarray(samples, dtype=np.int64)
    gains = np.asarray(calibration.gains, dtype=np.int64)

    # calibrate each polarization
    parts = []
    for pol in range(2):
        gr, gi = gain_product(gains, p, q, pol)
        gr, gi = gr[:, None], gi[:, None]
        vr, vi = samples[:, :, 2 * pol], samples[:, :, 2 * pol + 1]
        parts.append((gr * vr - gi * vi, gr * vi + gi * vr))

    # form Stokes I
    re = sat(round_shift(parts[0][0] + parts[1][0], 16), 16)
    im = sat(round_shift(parts[0][1] + parts[1][1], 16), 16)

    # derive grid coordinates
    u, v = uv(np.asarray(calibration.positions, dtype=np.int64),
              np.asarray(calibration.scale, dtype=np.int64), p, q)
    column, row = 16384 + u, 16384 + v
    c0, r0 = centre(column), centre(row)
    c0c, r0c = centre(32768 - column), centre(32768 - row)

    # apply the flag rule
    invalid = np.any(samples == INVALID, axis=2)
    masked = (calibration.antenna_mask[p] | calibration.antenna_mask[q])[:, None] \
        | np.asarray(calibration.channel_mask)[None, :]
    in_range = np.ones_like(c0, dtype=bool)
    for centre_cell in (c0, r0, c0c, r0c):
        in_range &= (centre_cell >= 3) & (centre_cell <= 252)
    written = ~invalid & ~masked & in_range

    # choose bins
    low, high = (r0 - 4, r0 + 4) if bin_rule == "one_row" else (r0 - 5, r0 + 3)
    return dict(re=re, im=im, u=u, v=v, column=column, row=row, written=written,
                bin_low=band_of_row(low), bin_high=band_of_row(high),
                invalid=invalid, masked=masked, in_range=in_range)


def records_of_channel(ingested, channel):
    """Records of one channel in arrival order, with their bin membership (records, 8)."""
    keep = ingested["written"][:, channel]
    record = {name: ingested[name][keep, channel] for name in ("re", "im", "u", "v", "bin_low", "bin_high")}
    membership = np.zeros((keep.sum(), BANDS), dtype=bool)
    index = np.arange(keep.sum())
    membership[index, record["bin_low"]] = True
    membership[index, record["bin_high"]] = True
    record["bins"] = membership
    return record
