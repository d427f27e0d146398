# Product shift headroom check
import argparse
import sys
import time

import numpy as np

from . import grid, ingest
from .cases import Case
from .ingest import CHANNELS
from .pipeline import image_dump
from .reference import error_db, reference_image

LAYOUT_SKIES = ("zenith_bright", "east_west_zenith", "half_cell")
FULL_SCALE_SKY = "east_west_zenith"
LIMIT_DB = 50.0


def shift_bounds(case, shift_max):
    """s_c of every channel limited to shift_max, and the largest full-scale cell sum at it."""
    u, v = ingest.uv(case.positions, case.calibration.scale, case.p, case.q)
    shifts = np.minimum(case.calibration.shift, shift_max)
    bounds = []
    for channel in range(CHANNELS):
        column, row = 16384 + u[:, channel], 16384 + v[:, channel]
        inside = np.ones(len(column), dtype=bool)
        for value in (column, row, 32768 - column, 32768 - row):
            cell = ingest.centre(value)
            inside &= (cell >= 3) & (cell <= 252)
        bounds.append(cell_bound(u[inside, channel], v[inside, channel], case.kernel, int(shifts[channel])))
    return shifts, np.array(bounds)


def cell_bound(u, v, table, shift):
    """Largest sum of full-scale term magnitudes over the cells of one channel."""
    cells, products = [], []
    for conjugate in (False, True):
        record = dict(u=u, v=v, bins=np.ones((len(u), ingest.BANDS), dtype=bool))
        cell, w, _, _ = grid.contributions(record, table, conjugate)
        cells.append(cell.ravel())
        products.append(np.abs(w).ravel() * grid.FULL_SCALE)
    k = 10 + shift
    terms = (np.concatenate(products) + (1 << (k - 1))) >> k
    return int(np.bincount(np.concatenate(cells), weights=terms, minlength=65536).max())


def main(argv=None):
    parser = argparse.ArgumentParser(description="Accumulator headroom of the channel product shift")
    parser.add_argument("--shift-bits", type=int, default=4, help="width of s_c (3 plants the old width)")
    parser.add_argument("--channels", type=int, nargs="*", default=[0, 1])
    parser.add_argument("--antennas", type=int, nargs="*", default=[256, 264], help="antenna counts, each run in turn")
    args = parser.parse_args(argv)
    shift_max = (1 << args.shift_bits) - 1
    failed = 0

    for antennas in args.antennas:
        # Check that every layout fits at full scale
        cases = {}
        for sky in LAYOUT_SKIES:
            start = time.time()
            case = Case(sky, antennas=antennas)
            shifts, bounds = shift_bounds(case, shift_max)
            case.calibration.shift = shifts
            cases[sky] = case
            worst = int(np.argmax(bounds))
            fits = bounds.max() <= grid.ACCUMULATOR_LIMIT
            failed += not fits
            print("headroom: %-18s %s %d antennas  s_c %2d to %2d, largest cell sum %.2f of the range (channel %d) "
                  "%s (%.0f s)" % (sky, case.sky["layout"], antennas, shifts.min(), shifts.max(),
                                   bounds[worst] / grid.ACCUMULATOR_LIMIT, worst, "fits" if fits else "EXCEEDS",
                                   time.time() - start), flush=True)

        # Image a full-scale zenith source over the east-west line
        case = cases[FULL_SCALE_SKY]
        samples = case.samples()
        ingested, results = image_dump(case.calibration, case.p, case.q, samples, case.kernel,
                                       case.correction, channels=args.channels)
        for channel in args.channels:
            result = results[channel]
            figure = error_db(result["image"], result["exponent"],
                              reference_image(case, samples, ingested, channel))
            ok = not result["grid_sat"] and not result["fft_sat"] and figure >= LIMIT_DB
            failed += not ok
            print("headroom: %s %d antennas ch %d %.1f MHz s_c %d grid_sat %d fft_sat %d error %.1f dB %s"
                  % (FULL_SCALE_SKY, antennas, channel, case.frequencies[channel] / 1e6,
                     case.calibration.shift[channel], result["grid_sat"], result["fft_sat"], figure,
                     "pass" if ok else "FAIL"), flush=True)

    checks = (len(LAYOUT_SKIES) + len(args.channels)) * len(args.antennas)
    print("%d passed, %d failed" % (checks - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
