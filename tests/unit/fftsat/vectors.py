# fft_sat condition vectors
import argparse
import os
import sys

import numpy as np

from common import Writer, pack
from model import image, kernel
from model.fft import COSINE, SINE, twiddle_exponents
from model.grid import band_rows, touched_mask
from model.ingest import BANDS, band_of_row

LIMIT_18 = 131071
LIMIT_16 = 32767
PIXEL_LIMIT = 32768
CONDITIONS = ("row butterfly", "row twiddle", "column butterfly", "column twiddle", "correction", "pixel")
UNREACHED = {
    "row butterfly": "because every row stage halves a sum of two 18-bit values",
    "column twiddle": "because B bounds the magnitude of every value that reaches a twiddle",
}


def round_shift(value, shift):
    value = np.asarray(value, dtype=np.int64)
    return value if shift == 0 else (value + (1 << (shift - 1))) >> shift


def transform(re, im, shifts, hits, name):
    """Eight stages on the last axis, noting each rounded butterfly or twiddle value beyond 18 bits."""
    re = np.array(re, dtype=np.int64)
    im = np.array(im, dtype=np.int64)
    shape = re.shape
    for stage in range(8):
        span = 256 >> (stage + 1)
        blocks_re = re.reshape(shape[:-1] + (-1, 2, span))
        blocks_im = im.reshape(shape[:-1] + (-1, 2, span))
        upper_re, upper_im = blocks_re[..., 0, :], blocks_im[..., 0, :]
        lower_re, lower_im = blocks_re[..., 1, :].copy(), blocks_im[..., 1, :].copy()

        # multiply the lower input of odd blocks by -j
        if stage % 2 == 1:
            odd = (np.arange(blocks_re.shape[-3]) % 2 == 1)[:, None]
            lower_re, lower_im = np.where(odd, lower_im, lower_re), np.where(odd, -lower_re, lower_im)

        # test the rounded butterfly before its clamp
        sum_re = round_shift(np.stack([upper_re + lower_re, upper_re - lower_re], axis=-2), shifts[stage])
        sum_im = round_shift(np.stack([upper_im + lower_im, upper_im - lower_im], axis=-2), shifts[stage])
        if np.abs(sum_re).max() > LIMIT_18 or np.abs(sum_im).max() > LIMIT_18:
            hits.add(name + " butterfly")
        re = np.clip(sum_re.reshape(shape), -LIMIT_18, LIMIT_18)
        im = np.clip(sum_im.reshape(shape), -LIMIT_18, LIMIT_18)

        # test the rounded twiddle product before its clamp
        if stage in (1, 3, 5):
            exponent = twiddle_exponents(stage // 2)
            cosine, sine = COSINE[exponent], SINE[exponent]
            turned_re = (re * cosine + im * sine + (1 << 15)) >> 16
            turned_im = (im * cosine - re * sine + (1 << 15)) >> 16
            if np.abs(turned_re).max() > LIMIT_18 or np.abs(turned_im).max() > LIMIT_18:
                hits.add(name + " twiddle")
            re = np.clip(turned_re, -LIMIT_18, LIMIT_18)
            im = np.clip(turned_im, -LIMIT_18, LIMIT_18)

    position = np.arange(256)
    reverse = np.zeros(256, dtype=np.int64)
    for bit in range(8):
        reverse |= ((position >> bit) & 1) << (7 - bit)
    natural_re = np.empty_like(re)
    natural_im = np.empty_like(im)
    natural_re[..., reverse] = re
    natural_im[..., reverse] = im
    return natural_re, natural_im


def conditions(case, correction, headroom):
    """Every fft_sat condition that a channel reaches, worked out stage by stage."""
    hits = set()
    notes = dict(row_clamps=0, pixels_at_limit=0)
    rows = np.nonzero(case["touched"])[0]
    stored_re = np.zeros((256, 256), dtype=np.int64)
    stored_im = np.zeros((256, 256), dtype=np.int64)
    row_exponent = np.zeros(256, dtype=np.int64)
    row_max = np.zeros(256, dtype=np.int64)

    # row pass, normalization and row maxima
    for y in rows:
        out_re, out_im = transform(case["re"][y], case["im"][y], [1] * 8, hits, "row")
        peak = max(np.abs(out_re).max(), np.abs(out_im).max())
        shift = next(f for f in range(4) if peak < (1 << (15 + f)))
        rounded_re, rounded_im = round_shift(out_re, shift), round_shift(out_im, shift)
        notes["row_clamps"] += int((np.abs(rounded_re) > LIMIT_16).sum() + (np.abs(rounded_im) > LIMIT_16).sum())
        stored_re[y] = np.clip(rounded_re, -LIMIT_16, LIMIT_16)
        stored_im[y] = np.clip(rounded_im, -LIMIT_16, LIMIT_16)
        row_exponent[y] = case["exponents"][band_of_row(y)] + shift
        row_max[y] = (np.abs(stored_re[y]) + np.abs(stored_im[y])).max()
    if rows.size == 0:
        return hits, notes

    # column alignment, bound and schedule
    exponent = int(row_exponent[rows].max())
    aligned_re = np.zeros((256, 256), dtype=np.int64)
    aligned_im = np.zeros((256, 256), dtype=np.int64)
    bound = 0
    for y in rows:
        gap = exponent - int(row_exponent[y])
        aligned_re[y] = round_shift(stored_re[y] << 1, gap)
        aligned_im[y] = round_shift(stored_im[y] << 1, gap)
        bound += int((row_max[y] << 1) >> gap)
    stages = max(0, bound.bit_length() - 17)
    k_img = max(0, (bound >> stages).bit_length() + headroom - 15)
    notes.update(bound=bound, stages=stages, k_img=k_img)

    # column pass, real part indexed [p, q]
    column_re, _ = transform(aligned_re.T, aligned_im.T, [1 if s < stages else 0 for s in range(8)], hits, "column")
    flip = np.arange(256) ^ 128
    real = np.empty_like(column_re)
    real[np.ix_(flip, flip)] = column_re

    # correction and pixel rounding
    c = np.asarray(correction, dtype=np.int64)
    first = (real * c[:, None] + (1 << 13)) >> 14
    if np.abs(first).max() > LIMIT_18:
        hits.add("correction")
    z = (np.clip(first, -LIMIT_18, LIMIT_18) * c[None, :] + (1 << 13)) >> 14
    pixel = round_shift(z, k_img)
    if np.abs(pixel).max() > PIXEL_LIMIT:
        hits.add("pixel")
    notes["pixels_at_limit"] = int((np.abs(pixel) == PIXEL_LIMIT).sum())
    notes["peak_pixel"] = int(np.abs(pixel).max())
    return hits, notes


def model_flag(case, correction, headroom):
    stored_re, stored_im, row_exponent, row_max, row_sat = image.row_pass(
        case["re"], case["im"], case["touched"], case["exponents"])
    exponent, bound, stages, k_img = image.column_schedule(case["touched"], row_exponent, row_max, headroom)
    real, column_sat = image.column_pass(stored_re, stored_im, case["touched"], row_exponent, exponent, stages)
    flags = [False]
    image.correct(real, correction, k_img, flags)
    return bool(row_sat or column_sat or flags[0])


# Channel inputs

def empty(name, target):
    return dict(name=name, target=set(target), re=np.zeros((256, 256), dtype=np.int64),
                im=np.zeros((256, 256), dtype=np.int64), touched=np.zeros(256, dtype=bool),
                exponents=np.zeros(BANDS, dtype=np.int64))


def put_nyquist(case, rows):
    """Rows of alternating sign, so the row pass leaves one real bin (128) that lands on image column 0."""
    sign = (-1) ** np.arange(256)
    for y, amplitude in rows:
        case["re"][y] = amplitude * sign
        case["touched"][y] = True


def even_rows(band):
    return [int(y) for y in band_rows(band) if y % 2 == 0]


def random_rows(seed, amplitude):
    rng = np.random.default_rng(seed)
    case = empty("none", [])
    for band, band_exponent in ((1, 3), (4, 1)):
        case["exponents"][band] = band_exponent
        for y in band_rows(band)[3:9]:
            case["re"][y] = rng.integers(-amplitude, amplitude + 1, 256)
            case["im"][y] = rng.integers(-amplitude, amplitude + 1, 256)
            case["touched"][y] = True
    return case


def normalization_clamp():
    case = empty("row_normalization_clamp", [])
    y = int(band_rows(5)[7])
    case["re"][y] = 65535
    case["touched"][y] = True
    return case


def row_twiddle(amplitude):
    # Place (a, a) at stream position 160 after stage 2, where the twiddle exponent is 32 (45 degrees).
    case = empty("row_twiddle", ["row twiddle"])
    y = int(band_rows(3)[5])
    for column, re, im in ((32, 1, 1), (160, -1, -1), (96, -1, 1), (224, 1, -1)):
        case["re"][y, column] = re * amplitude
        case["im"][y, column] = im * amplitude
    case["touched"][y] = True
    return case


def rounding_excess(name, target, small, large):
    # Align 32 rows of an odd value down by two bits. Each rounds up by one above its share of B,
    # which has no rounding term, so the column sum can pass B.
    case = empty(name, target)
    case["exponents"][2] = 2
    put_nyquist(case, [(y, small) for y in even_rows(0) + even_rows(1)])
    put_nyquist(case, [(even_rows(2)[0], large)])
    return case


def correction_only(amplitude):
    # Two rows of opposite sign leave image row 0 at zero, so c[0] only scales t in image column 0.
    case = empty("correction", ["correction"])
    put_nyquist(case, [(16, amplitude), (18, -amplitude)])
    return case


def runs():
    committed = kernel.load_correction()
    widened = committed.copy()
    widened[0] = 65536
    return [
        ("committed", committed, 0, [
            random_rows(3, 30000),
            normalization_clamp(),
            row_twiddle(100000),
            rounding_excess("column_butterfly", ["column butterfly"], 8001, 1535),
            rounding_excess("pixel", ["pixel"], 4001, 767),
            rounding_excess("pixel_at_32768", [], 4001, 752),
        ]),
        ("widened", widened, 2, [
            correction_only(10000),
        ]),
    ]


def write_run(directory, correction, headroom, cases, invert):
    os.makedirs(directory, exist_ok=True)
    setup = Writer(os.path.join(directory, "fftsat_setup.hex"))
    setup.put(headroom)
    for value in correction:
        setup.put(int(value) & 0x3FFFF)
    setup.close()

    stream = Writer(os.path.join(directory, "fftsat_stream.hex"))
    for channel, case in enumerate(cases):
        for band in range(BANDS):
            mask = touched_mask(case["touched"], band)
            stream.put(1, channel, band, int(case["exponents"][band]), 0, 0, 0, mask)
            for row in band_rows(band):
                if case["touched"][row]:
                    for column in range(256):
                        stream.put(0, channel, band, int(case["exponents"][band]), 0, row, column,
                                   pack(case["im"][row, column], case["re"][row, column], 18))
    stream.put(2, 0, 0, 0, 0, 0, 0, 0)
    stream.close()

    with open(os.path.join(directory, "fftsat_expected.txt"), "w") as expected:
        expected.write("%d\n" % len(cases))
        for channel, case in enumerate(cases):
            model = case["model"] ^ (case["name"] == invert)
            expected.write("%d %s %d %d\n" % (channel, case["name"], int(model), int(case["spec"])))


def main():
    parser = argparse.ArgumentParser(description="fft_sat condition vectors")
    parser.add_argument("--out", required=True)
    parser.add_argument("--invert", default="", help="write the model flag of this case inverted")
    args = parser.parse_args()

    failed = 0
    reached = set()
    names = set()
    for run, correction, headroom, cases in runs():
        for case in cases:
            reached |= case["target"]
            names.add(case["name"])
            hits, notes = conditions(case, correction, headroom)
            case["spec"] = bool(hits)
            case["model"] = model_flag(case, correction, headroom)
            found = ", ".join(sorted(hits)) if hits else "no condition"
            print("fftsat vectors: %s %-24s reaches %-17s model fft_sat %d, B %d, S %d, k_img %d, peak pixel %d, "
                  "row clamps %d, pixels at 32768 %d" % (run, case["name"], found, case["model"],
                                                         notes.get("bound", 0), notes.get("stages", 0),
                                                         notes.get("k_img", 0), notes.get("peak_pixel", 0),
                                                         notes["row_clamps"], notes["pixels_at_limit"]))
            if hits != case["target"]:
                print("fftsat vectors: FAIL %s should reach %s" % (case["name"], sorted(case["target"]) or "none"))
                failed += 1
            if case["model"] != case["spec"]:
                print("fftsat vectors: model fft_sat %d differs from the specification (%d) for %s"
                      % (case["model"], case["spec"], case["name"]))
        write_run(os.path.join(args.out, run), correction, headroom, cases, args.invert)

    for name in CONDITIONS:
        if name not in reached:
            print("fftsat vectors: %s has no case, %s" % (name, UNREACHED[name]))
    if args.invert and args.invert not in names:
        print("fftsat vectors: FAIL no case named %s to invert" % args.invert)
        failed += 1
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
