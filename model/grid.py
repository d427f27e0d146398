# Gridding, band scan and outbox
import numpy as np

from .fixed import round_shift, sat
from .ingest import BANDS, band_of_row, centre, mirror_band

ACCUMULATOR_LIMIT = (1 << 23) - 1
FULL_SCALE = 32767
SHIFT_MAX = 15


def footprint(coordinate, table):
    """Cells and kernel taps along one axis, each (records, 7)."""
    coordinate = np.asarray(coordinate, dtype=np.int64)
    c0 = centre(coordinate)
    fraction = coordinate - (c0 << 7) + 64
    tap = np.arange(7)
    cells = c0[:, None] + tap[None, :] - 3
    weights = table[tap[None, :] * 128 + fraction[:, None]]
    return cells, weights


def weight(ku, kv):
    """Separable weight, indexed [record, row tap, column tap]."""
    return sat(round_shift(kv[:, :, None] * ku[:, None, :], 16), 18)


def contributions(record, table, conjugate):
    """Cell index, weight, row and row inclusion of every footprint tap of one side."""
    column = 16384 + record["u"]
    row = 16384 + record["v"]
    if conjugate:
        column, row = 32768 - column, 32768 - row
    columns, ku = footprint(column, table)
    rows, kv = footprint(row, table)
    w = weight(ku, kv)
    cell = rows[:, :, None] * 256 + columns[:, None, :]
    band = band_of_row(rows)
    needed = mirror_band(band) if conjugate else band
    included = np.take_along_axis(record["bins"], needed, axis=1)
    return cell, w, rows, included


def safe_shift(u, v, table):
    """Smallest s_c for which full-scale data over every footprint cannot leave 24 bits."""
    sums = []
    for conjugate in (False, True):
        record = dict(u=u, v=v, bins=np.ones((len(u), BANDS), dtype=bool))
        cell, w, _, _ = contributions(record, table, conjugate)
        sums.append((cell.ravel(), np.abs(w).ravel() * FULL_SCALE))
    cells = np.concatenate([s[0] for s in sums])
    products = np.concatenate([s[1] for s in sums])
    for shift in range(SHIFT_MAX + 1):
        k = 10 + shift
        bound = np.bincount(cells, weights=(products + (1 << (k - 1))) >> k, minlength=65536)
        if bound.max() <= ACCUMULATOR_LIMIT:
            return shift, int(bound.max())
    return SHIFT_MAX, int(bound.max())


def grid_channel(record, table, shift, order_check=True):
    """Accumulate one channel's records in lane order and return the grid state."""
    k = 10 + int(shift)
    count = len(record["re"])
    cells, terms_re, terms_im, keys_conj, keys_index = [], [], [], [], []
    touched = np.zeros(256, dtype=bool)
    issued = np.zeros((BANDS, 2), dtype=np.int64)

    for conjugate in (False, True):
        cell, w, rows, included = contributions(record, table, conjugate)
        im = -record["im"] if conjugate else record["im"]
        term_re = round_shift(record["re"][:, None, None] * w, k)
        term_im = round_shift(im[:, None, None] * w, k)
        mask = np.broadcast_to(included[:, :, None], cell.shape)
        cells.append(cell[mask])
        terms_re.append(term_re[mask])
        terms_im.append(term_im[mask])
        keys_conj.append(np.full(mask.sum(), int(conjugate)))
        keys_index.append(np.broadcast_to(np.arange(count)[:, None, None], cell.shape)[mask])
        touched[np.unique(rows[included])] = True

        # count records sent to the lanes per band
        band = band_of_row(rows)
        for b in range(BANDS):
            issued[b, int(conjugate)] = np.count_nonzero(np.any(included & (band == b), axis=1))

    cells = np.concatenate(cells)
    terms = (np.concatenate(terms_re), np.concatenate(terms_im))
    grid = [np.bincount(cells, weights=t, minlength=65536).astype(np.int64) for t in terms]
    saturated = False

    # replay cells whose partial sums could leave 24 bits
    absolute = sum(np.bincount(cells, weights=np.abs(t), minlength=65536) for t in terms)
    hot = np.nonzero(absolute > ACCUMULATOR_LIMIT)[0]
    if hot.size and order_check:
        select = np.isin(cells, hot)
        order = np.lexsort((np.concatenate(keys_index)[select],
                            np.concatenate(keys_conj)[select], cells[select]))
        hot_cells = cells[select][order]
        for part in range(2):
            values = terms[part][select][order]
            start = np.r_[0, np.nonzero(np.diff(hot_cells))[0] + 1]
            running = np.cumsum(values)
            base = np.repeat(running[start] - values[start], np.diff(np.r_[start, len(values)]))
            partial = running - base
            leaving = np.abs(partial) > ACCUMULATOR_LIMIT
            for cell in np.unique(hot_cells[leaving]):
                saturated = True
                accumulator = 0
                for value in values[hot_cells == cell]:
                    accumulator = max(-ACCUMULATOR_LIMIT, min(ACCUMULATOR_LIMIT, accumulator + int(value)))
                grid[part][cell] = accumulator

    return dict(re=grid[0].reshape(256, 256), im=grid[1].reshape(256, 256),
                touched=touched, grid_sat=saturated, issued=issued, records=count,
                gridded=np.any(record["bins"], axis=0) | np.any(record["bins"], axis=0)[mirror_band(np.arange(BANDS))])


def band_rows(band):
    return (16 + 32 * band + np.arange(32)) % 256


def band_scan(grid):
    """Band exponents and the 18-bit outbox grid."""
    exponents = np.zeros(BANDS, dtype=np.int64)
    outbox_re = np.zeros((256, 256), dtype=np.int64)
    outbox_im = np.zeros((256, 256), dtype=np.int64)
    peaks = np.zeros(BANDS, dtype=np.int64)
    for band in range(BANDS):
        rows = band_rows(band)
        peak = int(max(np.abs(grid["re"][rows]).max(), np.abs(grid["im"][rows]).max()))
        exponent = 0
        while peak >= 1 << (16 + exponent):
            exponent += 1
        exponents[band] = exponent
        peaks[band] = peak
        outbox_re[rows] = sat(round_shift(grid["re"][rows], exponent), 18)
        outbox_im[rows] = sat(round_shift(grid["im"][rows], exponent), 18)
    return exponents, outbox_re, outbox_im, peaks


def touched_mask(touched, band):
    """32-bit header mask of a band, bit i for row 16 + 32 k + i."""
    rows = band_rows(band)
    return int(sum(1 << i for i in range(32) if touched[rows[i]]))
