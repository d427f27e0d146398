# One dump from samples to images
import numpy as np

from . import grid, image, ingest
from .ingest import CHANNELS


def image_channel(records, calibration, channel, kernel, correction, keep=False):
    shift = int(calibration.shift[channel])
    state = grid.grid_channel(records, kernel, shift)
    exponents, outbox_re, outbox_im, _ = grid.band_scan(state)
    stored_re, stored_im, row_exponent, row_max, row_sat = image.row_pass(
        outbox_re, outbox_im, state["touched"], exponents)
    exponent, bound, stages, k_img = image.column_schedule(
        state["touched"], row_exponent, row_max, calibration.headroom)
    real, column_sat = image.column_pass(stored_re, stored_im, state["touched"],
                                         row_exponent, exponent, stages)
    correct_sat = [False]
    pixels = image.correct(real, correction, k_img, correct_sat)
    result = dict(image=pixels, exponent=image.image_exponent(shift, exponent, stages, k_img),
                  grid_sat=state["grid_sat"], fft_sat=bool(row_sat or column_sat or correct_sat[0]),
                  band_exponents=exponents, bound=bound, stages=stages, k_img=k_img,
                  column_exponent=exponent, issued=state["issued"], records=state["records"],
                  gridded=state["gridded"], touched=state["touched"])
    if keep:
        result.update(grid=state, outbox=(outbox_re, outbox_im), stored=(stored_re, stored_im),
                      row_exponent=row_exponent, row_max=row_max, real=real)
    return result


def flags_word(result):
    return int(result["grid_sat"]) | (int(result["fft_sat"]) << 1)


def image_dump(calibration, p, q, samples, kernel, correction, channels=range(CHANNELS),
               keep=False, progress=None, bin_rule="standard"):
    ingested = ingest.process(calibration, p, q, samples, bin_rule=bin_rule)
    results = {}
    for channel in channels:
        records = ingest.records_of_channel(ingested, channel)
        results[channel] = image_channel(records, calibration, channel, kernel, correction, keep)
        if progress:
            progress(channel, results[channel])
    return ingested, results
