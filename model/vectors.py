# Unit testbench vectors
import argparse
import os
import sys

import numpy as np

from . import fft, grid, image, ingest
from .cases import Case, sky_names
from .fixed import bit_reverse8
from .packet import ANTENNAS_MAX, sample_beat
from .pipeline import image_channel
from .registers import setup_writes


def hexed(value, digits):
    return "%0*x" % (digits, int(value) & ((1 << (4 * digits)) - 1))


def pack(high, low, bits):
    mask = (1 << bits) - 1
    return ((int(high) & mask) << bits) | (int(low) & mask)


def record_words(u, v, re, im):
    return pack(v, u, 16), pack(im, re, 16)


def prepare(case, seed):
    """Disturb the case so every flag path is used."""
    rng = np.random.default_rng(seed)
    calibration = case.calibration
    calibration.positions = calibration.positions.copy()
    calibration.positions[-1] = (45 * 256, -30 * 256)
    calibration.antenna_mask = np.zeros(ANTENNAS_MAX, dtype=bool)
    calibration.antenna_mask[min(3, case.antennas - 1)] = True
    calibration.channel_mask = np.zeros(32, dtype=bool)
    calibration.channel_mask[5] = True
    calibration.shift = case.safe_shifts()
    samples = case.samples()
    marker = rng.random(samples.shape[:2]) < 0.01
    samples[marker, rng.integers(0, 4, marker.sum())] = ingest.INVALID
    return samples


def write_ingest(case, samples, out):
    calibration = case.calibration
    with open(os.path.join(out, "ingest_regs.txt"), "w") as handle:
        for address, data in setup_writes(calibration, case.antennas, [], []):
            handle.write("%s %s\n" % (hexed(address, 6), hexed(data, 8)))
    result = ingest.process(calibration, case.p, case.q, samples)
    counts = np.zeros((32, 8), dtype=np.int64)
    with open(os.path.join(out, "ingest_in.hex"), "w") as stream_in, \
            open(os.path.join(out, "ingest_out.hex"), "w") as stream_out:
        seq, timestamp = 1, 125_000_000
        stream_in.write("1 %s\n" % hexed((timestamp << 32) | seq, 22))
        for baseline in range(len(case.p)):
            for channel in range(32):
                data = sample_beat(case.p[baseline], case.q[baseline], channel, samples[baseline, channel])
                stream_in.write("0 %s\n" % hexed(data, 22))
                if result["written"][baseline, channel]:
                    low, high = result["bin_low"][baseline, channel], result["bin_high"][baseline, channel]
                    word0, word1 = record_words(result["u"][baseline, channel], result["v"][baseline, channel],
                                                result["re"][baseline, channel], result["im"][baseline, channel])
                    counts[channel, low] += 1
                    counts[channel, high] += low != high
                    stream_out.write("1 %s %x %x %s %s\n" % (hexed(channel, 2), low, high,
                                                             hexed(word0, 8), hexed(word1, 8)))
                else:
                    stream_out.write("0 %s 0 0 00000000 00000000\n" % hexed(channel, 2))
        stream_in.write("2 %s\n" % hexed(seq, 22))
    with open(os.path.join(out, "ingest_bins.hex"), "w") as handle:
        for channel in range(32):
            for band in range(8):
                handle.write("%s %x %s\n" % (hexed(channel, 2), band, hexed(counts[channel, band], 5)))
    print("ingest: %d samples, %d records written" % (result["written"].size, result["written"].sum()))


def write_lane(case, samples, out, channels):
    result = ingest.process(case.calibration, case.p, case.q, samples)
    with open(os.path.join(out, "lane_records.hex"), "w") as records_file, \
            open(os.path.join(out, "lane_bands.hex"), "w") as bands_file:
        for channel in channels:
            records = ingest.records_of_channel(result, channel)
            shift = int(case.calibration.shift[channel])
            state = grid.grid_channel(records, case.kernel, shift)
            exponents, outbox_re, outbox_im, _ = grid.band_scan(state)
            for band in range(8):
                records_file.write("B %s %x %x\n" % (hexed(channel, 2), band, shift))
                for conjugate, source in ((0, band), (1, int(grid.mirror_band(band)))):
                    _, _, rows, included = grid.contributions(records, case.kernel, bool(conjugate))
                    issue = np.nonzero(records["bins"][:, source]
                                       & np.any(included & (ingest.band_of_row(rows) == band), axis=1))[0]
                    for index in issue:
                        word0, word1 = record_words(records["u"][index], records["v"][index],
                                                    records["re"][index], records["im"][index])
                        records_file.write("R %x %s %s\n" % (conjugate, hexed(word0, 8), hexed(word1, 8)))
                mask = grid.touched_mask(state["touched"], band)
                last = int(band == 7 and state["grid_sat"])
                bands_file.write("B %s %x %x %s %x\n" % (hexed(channel, 2), band, exponents[band],
                                                         hexed(mask, 8), last))
                for row in grid.band_rows(band):
                    if not state["touched"][row]:
                        continue
                    for column in range(256):
                        bands_file.write("%s %s %s %s %s\n" % (
                            hexed(row, 2), hexed(column, 2), hexed(state["re"][row, column], 6),
                            hexed(state["im"][row, column], 6),
                            hexed(pack(outbox_im[row, column], outbox_re[row, column], 18), 9)))
            print("lane: channel %d, %d records, band exponents %s, grid_sat %d"
                  % (channel, state["records"], exponents.tolist(), state["grid_sat"]))


def write_transform(handle_in, handle_out, handle_stages, re, im, shifts):
    trace = []
    out_re, out_im, saturated = fft.fft256(re[None, :], im[None, :], shifts, trace)
    mask = sum(1 << stage for stage in range(8) if shifts[stage])
    handle_in.write("T %s\n" % hexed(mask, 2))
    for n in range(256):
        handle_in.write("%s\n" % hexed(pack(im[n], re[n], 18), 9))
    handle_out.write("T %x\n" % int(saturated))
    for position in range(256):
        k = int(bit_reverse8(position))
        handle_out.write("%s\n" % hexed(pack(out_im[0, k], out_re[0, k], 18), 9))
    handle_stages.write("T %s\n" % hexed(mask, 2))
    for stage, (stage_re, stage_im) in enumerate(trace):
        handle_stages.write("S %x\n" % (stage + 1))
        for position in range(256):
            handle_stages.write("%s\n" % hexed(pack(stage_im[0, position], stage_re[0, position], 18), 9))
    return saturated


def write_fft(case, samples, out, channels):
    rng = np.random.default_rng(9)
    inputs = []
    for position in (0, 1, 5, 128, 255):
        re = np.zeros(256, dtype=np.int64)
        re[position] = 65535
        inputs.append((re, np.zeros(256, dtype=np.int64), [1] * 8))
    inputs.append((np.full(256, 65535, dtype=np.int64), np.full(256, -65535, dtype=np.int64), [1] * 8))
    for _ in range(8):
        inputs.append((rng.integers(-65536, 65537, 256), rng.integers(-65536, 65537, 256), [1] * 8))
    for stages in range(9):
        scale = 1 << (17 - stages) if stages < 8 else 1 << 9
        shifts = [1 if stage < stages else 0 for stage in range(8)]
        inputs.append((rng.integers(-scale, scale, 256) // 256, rng.integers(-scale, scale, 256) // 256, shifts))
    inputs.append((np.full(256, 131071, dtype=np.int64), np.zeros(256, dtype=np.int64), [0] * 8))
    saturated = 0
    with open(os.path.join(out, "fft_in.hex"), "w") as handle_in, \
            open(os.path.join(out, "fft_out.hex"), "w") as handle_out, \
            open(os.path.join(out, "fft_stages.hex"), "w") as handle_stages:
        for re, im, shifts in inputs:
            saturated += write_transform(handle_in, handle_out, handle_stages, np.asarray(re), np.asarray(im), shifts)
    print("fft: %d transforms, %d saturate" % (len(inputs), saturated))

    # row pass on real bands
    result = ingest.process(case.calibration, case.p, case.q, samples)
    rows_written = 0
    with open(os.path.join(out, "rowpass_in.hex"), "w") as handle_in, \
            open(os.path.join(out, "rowpass_out.hex"), "w") as handle_out:
        for channel in channels:
            records = ingest.records_of_channel(result, channel)
            state = grid.grid_channel(records, case.kernel, int(case.calibration.shift[channel]))
            exponents, outbox_re, outbox_im, _ = grid.band_scan(state)
            stored_re, stored_im, row_exponent, row_max, _ = image.row_pass(
                outbox_re, outbox_im, state["touched"], exponents)
            for row in np.nonzero(state["touched"])[0]:
                band = int(ingest.band_of_row(row))
                handle_in.write("Y %s %s %x\n" % (hexed(channel, 2), hexed(row, 2), exponents[band]))
                for column in range(256):
                    handle_in.write("%s\n" % hexed(pack(outbox_im[row, column], outbox_re[row, column], 18), 9))
                handle_out.write("Y %s %s %x %x %s\n" % (hexed(channel, 2), hexed(row, 2),
                                                         row_exponent[row] - exponents[band], row_exponent[row],
                                                         hexed(row_max[row], 5)))
                for k in range(256):
                    handle_out.write("%s\n" % hexed(pack(stored_im[row, k], stored_re[row, k], 16), 8))
                rows_written += 1
    print("rowpass: %d rows" % rows_written)


def write_column(case, samples, out, channels):
    result = ingest.process(case.calibration, case.p, case.q, samples)
    with open(os.path.join(out, "column_in.hex"), "w") as handle_in, \
            open(os.path.join(out, "column_out.hex"), "w") as handle_out:
        for channel in channels:
            records = ingest.records_of_channel(result, channel)
            item = image_channel(records, case.calibration, channel, case.kernel, case.correction, keep=True)
            stored_re, stored_im = item["stored"]
            handle_in.write("C %s %x %s\n" % (hexed(channel, 2), case.calibration.shift[channel],
                                              hexed(case.calibration.headroom, 2)))
            for row in range(256):
                handle_in.write("Y %s %x %x %s\n" % (hexed(row, 2), int(item["touched"][row]),
                                                     item["row_exponent"][row], hexed(item["row_max"][row], 5)))
            for row in np.nonzero(item["touched"])[0]:
                for k in range(256):
                    handle_in.write("%s %s %s\n" % (hexed(row, 2), hexed(k, 2),
                                                    hexed(pack(stored_im[row, k], stored_re[row, k], 16), 8)))
            handle_out.write("C %s %x %s %x %s %s %x\n" % (
                hexed(channel, 2), item["column_exponent"], hexed(item["bound"], 7), item["stages"],
                hexed(item["k_img"], 3), hexed(item["exponent"], 2), int(item["fft_sat"])))
            for value in item["image"].ravel():
                handle_out.write("%s\n" % hexed(value, 4))
            print("column: channel %d, X %d, B %d, S %d, k_img %d, E %d"
                  % (channel, item["column_exponent"], item["bound"], item["stages"], item["k_img"],
                     item["exponent"]))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write unit testbench vectors")
    parser.add_argument("--unit", required=True, choices=["ingest", "lane", "fft", "column"])
    parser.add_argument("--case", default="mixed_points", choices=sky_names())
    parser.add_argument("--antennas", type=int, default=16)
    parser.add_argument("--channels", type=int, nargs="*", default=[0, 17, 31])
    parser.add_argument("--seed", type=int, default=3)
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    os.makedirs(args.out, exist_ok=True)
    case = Case(args.case, antennas=args.antennas)
    samples = prepare(case, args.seed)
    if args.unit == "ingest":
        write_ingest(case, samples, args.out)
    elif args.unit == "lane":
        write_lane(case, samples, args.out, args.channels)
    elif args.unit == "fft":
        write_fft(case, samples, args.out, args.channels)
    else:
        write_column(case, samples, args.out, args.channels)
    print("wrote %s vectors to %s" % (args.unit, args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
