#!/usr/bin/env python3
# Model checks
import argparse
import os
import sys
import tempfile
import time
import traceback

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from model import fft, gen, grid, image, ingest, kernel, packet, registers, replay, sdf  # noqa: E402
from model.cases import Case  # noqa: E402
from model.pipeline import image_dump  # noqa: E402
from model.reference import error_db, reference_image  # noqa: E402

BUILD = os.environ.get("MODEL_BUILD", os.path.join(tempfile.gettempdir(), "castle-img-model"))

FAULTS = {
    "tables": "kernel table entry 300 regenerated one LSB high",
    "fft": "twiddle quarters taken in order 0, 1, 2, 3",
    "packet": "FCS appended big-endian",
    "r9": "bins chosen by rows r0-4 .. r0+4",
    "r1": "every band gridded whether or not its bins hold records",
    "saturation": "no replay of cells whose partial sums leave 24 bits",
    "scaling": "image rounding shift k_img two bits larger",
    "registers": "antenna positions written with x and y swapped",
    "header": "version 2 antenna count packed little-endian",
    "mask_words": "eight antenna mask words written at every antenna count",
}


def plant(fault):
    """Swap one model function for a broken copy."""
    if fault == "tables":
        original = kernel.kernel_table

        def broken():
            table = original()
            table[300] += 1
            return table
        kernel.kernel_table = broken
    elif fault == "fft":
        def broken(level):
            size = 256 >> (2 * level)
            quarter, offset = np.divmod(np.arange(256) % size, size // 4)
            return (offset * quarter * (256 // size)) % 256
        fft.twiddle_exponents = broken
    elif fault == "packet":
        import struct
        import zlib

        def ethernet(dst, src, ethertype, payload):
            frame = dst + src + struct.pack(">H", ethertype) + payload
            frame += bytes(max(0, 60 - len(frame)))
            return frame + struct.pack(">I", zlib.crc32(frame) & 0xFFFFFFFF)
        packet.ethernet = ethernet
    elif fault == "r9":
        original = ingest.process
        ingest.process = lambda *args, **kwargs: original(*args, **dict(kwargs, bin_rule="one_row"))
    elif fault == "r1":
        original = grid.grid_channel

        def broken(*args, **kwargs):
            state = original(*args, **kwargs)
            state["gridded"] = np.ones(8, dtype=bool)
            return state
        grid.grid_channel = broken
    elif fault == "saturation":
        original = grid.grid_channel
        grid.grid_channel = lambda *args, **kwargs: original(*args, **dict(kwargs, order_check=False))
    elif fault == "registers":
        original = registers.setup_writes

        def broken(calibration, antennas, kernel_values, correction):
            swapped = dict(vars(calibration))
            swapped["positions"] = calibration.positions[:, ::-1]
            return original(ingest.Calibration(**swapped), antennas, kernel_values, correction)
        registers.setup_writes = broken
    elif fault == "header":
        original = packet.correlator_packet

        def broken(*args, **kwargs):
            frame = bytearray(original(*args, **kwargs)[:-4])
            if frame[16] == 2:
                frame[38], frame[39] = frame[39], frame[38]
            return packet.ethernet(bytes(frame[:6]), bytes(frame[6:12]), packet.CORR_ETHERTYPE, bytes(frame[14:]))
        packet.correlator_packet = broken
    elif fault == "mask_words":
        original = registers.mask_words
        registers.mask_words = lambda antenna_mask, antennas: original(antenna_mask, min(antennas, 256))
    elif fault == "scaling":
        original = image.column_schedule

        def broken(*args):
            exponent, bound, stages, k_img = original(*args)
            return exponent, bound, stages, k_img + 2
        image.column_schedule = broken


def expect(condition, message):
    print("    %s: %s" % ("ok" if condition else "FAIL", message), flush=True)
    return bool(condition)


def check_tables():
    ok = True
    for name, text in kernel.rendered_tables().items():
        with open(os.path.join(kernel.TABLE_DIR, name)) as handle:
            ok &= expect(handle.read() == text, "%s regenerates identically" % name)
    table = kernel.load_kernel()
    ok &= expect(table[896:].max() == 0 and table[896:].min() == 0, "kernel entries 896..1023 are zero")
    ok &= expect(np.abs(table).max() < 1 << 17, "kernel fits signed 18 bits")
    correction = kernel.load_correction()
    ok &= expect(np.abs(correction).max() <= 16384, "correction magnitude at most 1.0, so t never saturates")
    signs = np.sign(correction) == np.where(np.arange(256) % 2 == 0, 1, -1)
    ok &= expect(signs.all(), "correction carries the (-1)^p sign")
    ok &= expect(kernel.headroom(correction) == 0, "CORR_HEADROOM is 0 for this table")
    return ok


def check_fft():
    rng = np.random.default_rng(5)
    data = rng.integers(-65535, 65536, (64, 256)) + 1j * rng.integers(-65535, 65536, (64, 256))
    re, im, saturated = fft.fft256(data.real.astype(np.int64), data.imag.astype(np.int64), [1] * 8)
    error = np.abs(re + 1j * im - np.fft.fft(data, axis=1) / 256)
    ok = expect(not saturated, "no saturation on 17-bit input with every stage shifting")
    ok &= expect(error.max() < 8, "scaled transform within 8 LSB of numpy (worst %.2f)" % error.max())
    impulse = np.zeros((1, 256), dtype=np.int64)
    impulse[0, 1] = 1 << 14
    re, im, _ = fft.fft256(impulse, np.zeros_like(impulse), [0] * 8)
    expected = (1 << 14) * np.exp(-2j * np.pi * np.arange(256) / 256)
    ok &= expect(np.abs(re[0] + 1j * im[0] - expected).max() < 4, "impulse at n = 1 gives the forward twiddle ramp")

    # compare with the sample-by-sample pipeline on back-to-back frames
    for shifts in ([1] * 8, [1, 1, 1, 0, 0, 0, 0, 0]):
        frames = rng.integers(-65535, 65536, (3, 2, 256)) >> (8 - sum(shifts))
        streamed = sdf.stream([list(zip(frame[0].tolist(), frame[1].tolist())) for frame in frames], shifts)
        same = True
        for frame, output in zip(frames, streamed):
            trace = []
            fft.fft256(frame[0][None, :], frame[1][None, :], shifts, trace)
            same &= np.array_equal(np.array(output).T, np.stack([trace[-1][0][0], trace[-1][1][0]]))
        ok &= expect(same, "SDF pipeline with shifts %s matches the block form on 3 back-to-back frames"
                     % "".join(map(str, shifts)))
    return ok


def check_packet():
    rng = np.random.default_rng(2)
    samples = rng.integers(-32768, 32768, (32640, 32, 4))
    frames = packet.dump_packets(77, 123456789, 256, samples)
    ok = expect(len(frames) == 6528, "6,528 packets per full dump")
    ok &= expect(len(frames[0]) == 1330 and len(frames[-1]) == 1330, "full packet is 1,330 bytes")
    parsed = [packet.parse_correlator(frame) for frame in frames]
    ok &= expect(all(item is not None for item in parsed), "every frame passes the FCS and header checks")
    if all(item is not None for item in parsed):
        joined = np.concatenate([item["samples"] for item in parsed])
        ok &= expect(np.array_equal(joined, samples), "samples survive the round trip")
        ok &= expect(parsed[0]["antennas"] == 256, "antenna count 256 is carried as 0")
    bad = bytearray(frames[5])
    bad[100] ^= 1
    ok &= expect(packet.parse_correlator(bytes(bad)) is None, "a frame with one flipped bit is refused")

    # repeat at 264 antennas, where the default header is version 2
    samples = rng.integers(-32768, 32768, (34716, 32, 4))
    frames = packet.dump_packets(78, 123456789, 264, samples)
    parsed = [packet.parse_correlator(frame) for frame in frames]
    ok &= expect(len(frames) == 6944 and all(item is not None for item in parsed),
                 "6,944 packets of a 264-antenna dump pass the FCS and header checks")
    if all(item is not None for item in parsed):
        joined = np.concatenate([item["samples"] for item in parsed])
        ok &= expect(np.array_equal(joined, samples), "samples survive the round trip")
        last = parsed[-1]
        ok &= expect(last["first"] == 34715 and len(last["samples"]) == 1 and len(frames[-1]) == 306,
                     "last packet holds baseline 34,715 alone in 306 bytes")
        ok &= expect({item["version"] for item in parsed} == {2} and {item["antennas"] for item in parsed} == {264},
                     "version 2 headers carry 264 antennas")
    header = frames[0][14:46]
    ok &= expect(header[2] == 2 and header[23] == 0 and header[24:26] == bytes([1, 8]) and header[26:] == bytes(6),
                 "version 2 header: byte 23 zero, count 264 big-endian in bytes 24 and 25, bytes 26 to 31 zero")

    # force each version against the antenna count
    chunk = samples[:5]
    forced = packet.parse_correlator(packet.correlator_packet(1, 0, 0, 6944, 0, 264, chunk, version=1))
    ok &= expect(forced["version"] == 1 and forced["antennas"] == 8, "version 1 forced at 264 antennas says 8")
    forced = packet.parse_correlator(packet.correlator_packet(1, 0, 0, 6528, 0, 256, chunk, version=2))
    ok &= expect(forced["version"] == 2 and forced["antennas"] == 256, "version 2 forced at 256 antennas says 256")
    other = bytearray(packet.correlator_packet(1, 0, 0, 6528, 0, 256, chunk)[:-4])
    other[16] = 3
    ok &= expect(packet.parse_correlator(packet.ethernet(bytes(other[:6]), bytes(other[6:12]), packet.CORR_ETHERTYPE,
                                                         bytes(other[14:]))) is None, "version 3 is refused")
    return ok


def missed_rows(v, bin_low, bin_high, table):
    """v values whose direct or conjugate footprint has a row outside the record's bins."""
    bins = np.zeros((len(v), 8), dtype=bool)
    bins[np.arange(len(v)), bin_low] = True
    bins[np.arange(len(v)), bin_high] = True
    record = dict(u=np.zeros(len(v), dtype=np.int64), v=v, bins=bins)
    missing = np.zeros(len(v), dtype=bool)
    for conjugate in (False, True):
        _, _, _, included = grid.contributions(record, table, conjugate)
        missing |= ~included.all(axis=1)
    return v[missing]


def check_r9():
    table = kernel.load_kernel()

    # sweep every v in Q.7 that passes the range flag
    v = np.arange(-16384, 16384)
    r0, r0c = ingest.centre(16384 + v), ingest.centre(16384 - v)
    v = v[(r0 >= 3) & (r0 <= 252) & (r0c >= 3) & (r0c <= 252)]

    # take the bins from the ingest itself, one baseline per v at 0.5 cells/m
    positions = np.zeros((2, 2), dtype=np.int64)
    calibration = ingest.Calibration(
        gains=np.zeros((2, 2, 2), dtype=np.int64), positions=positions,
        scale=np.full(32, 16384, dtype=np.int64), shift=np.zeros(32, dtype=np.int64),
        antenna_mask=np.zeros(256, dtype=bool), channel_mask=np.zeros(32, dtype=bool))
    bin_low, bin_high = [], []
    for start in range(0, len(v), 4096):
        chunk = v[start:start + 4096]
        calibration.positions = np.zeros((2 * len(chunk), 2), dtype=np.int64)
        calibration.positions[0::2, 1] = chunk * 4
        calibration.gains = np.zeros((2 * len(chunk), 2, 2), dtype=np.int64)
        calibration.antenna_mask = np.zeros(2 * len(chunk), dtype=bool)
        pairs = np.arange(0, 2 * len(chunk), 2)
        result = ingest.process(calibration, pairs, pairs + 1, np.zeros((len(chunk), 32, 4), dtype=np.int64))
        assert np.array_equal(result["v"][:, 0], chunk)
        bin_low.append(result["bin_low"][:, 0])
        bin_high.append(result["bin_high"][:, 0])
    missed = missed_rows(v, np.concatenate(bin_low), np.concatenate(bin_high), table)
    ok = expect(len(missed) == 0, "ingest bins cover every footprint row for all %d v values (%d missed)"
                % (len(v), len(missed)))

    # show the one-row rule failing
    r0 = ingest.centre(16384 + v)
    old = missed_rows(v, ingest.band_of_row(r0 - 4), ingest.band_of_row(r0 + 4), table)
    ok &= expect(2496 in old, "one-row rule misses %d v values, v = 19.5 cells among them: %s"
                 % (len(old), " ".join("%.1f" % (value / 128) for value in old)))
    return ok


def run_case(name, channels, antennas=256, shift=None):
    case = Case(name, antennas=antennas)
    if shift is not None:
        case.calibration.shift = np.full(32, shift, dtype=np.int64)
    samples = case.samples()
    ingested, results = image_dump(case.calibration, case.p, case.q, samples, case.kernel,
                                   case.correction, channels=channels)
    return case, samples, ingested, results


def check_r1():
    case, samples, ingested, results = run_case("one_band", [0, 16, 31], antennas=128)
    ok = True
    for channel, result in results.items():
        written = ingested["written"][:, channel]
        in_band = np.all(ingested["bin_low"][written, channel] == 3) and \
            np.all(ingested["bin_high"][written, channel] == 3)
        ok &= expect(in_band, "channel %d: all %d records in bin (c, 3)" % (channel, written.sum()))
        gridded = np.nonzero(result["gridded"])[0].tolist()
        ok &= expect(gridded == [3], "channel %d: only band 3 gridded, 7 skipped (gridded %s)" % (channel, gridded))
        issued = result["issued"]
        ok &= expect(issued[3, 0] == written.sum() and issued[3, 1] == written.sum() and issued.sum() == 2 * written.sum(),
                     "channel %d: %d direct and %d conjugate records issued, nothing else"
                     % (channel, issued[3, 0], issued[3, 1]))
        touched = np.nonzero(result["touched"])[0]
        ok &= expect(np.all(ingest.band_of_row(touched) == 3),
                     "channel %d: %d touched rows, all in band 3, readout %d cycles"
                     % (channel, len(touched), 256 * len(touched)))
        figure = error_db(result["image"], result["exponent"], reference_image(case, samples, ingested, channel))
        ok &= expect(figure >= 50 and not result["grid_sat"], "channel %d: image error %.1f dB" % (channel, figure))
    return ok


def check_saturation():
    _, _, _, results = run_case("zenith_bright", [0])
    chosen = results[0]
    ok = expect(not chosen["grid_sat"], "50 MHz full-scale zenith source with the chosen s_c: no grid_sat")
    _, _, _, forced = run_case("zenith_bright", [0], shift=0)
    ok &= expect(forced[0]["grid_sat"], "same source with s_c forced to 0: grid_sat set")
    return ok


def check_scaling():
    case, samples, ingested, results = run_case("zenith_bright", [0])
    result = results[0]
    peak = int(np.abs(result["image"]).max())
    figure = error_db(result["image"], result["exponent"], reference_image(case, samples, ingested, 0))
    ok = expect(peak >= 16384, "image peak %d counts, at least half of full scale" % peak)
    ok &= expect(figure >= 50, "image error %.1f dB below the peak" % figure)
    ok &= expect(not result["fft_sat"], "no fft_sat")
    return ok


def check_half_cell():
    case, samples, ingested, results = run_case("half_cell", [0, 1, 2], antennas=96)
    ok = True
    v = ingested["v"][:, 0][ingested["written"][:, 0]]
    ok &= expect(np.count_nonzero(v % 128 == 64) > 0, "%d records at half-cell v" % np.count_nonzero(v % 128 == 64))
    for channel, result in results.items():
        figure = error_db(result["image"], result["exponent"], reference_image(case, samples, ingested, channel))
        ok &= expect(figure >= 50, "channel %d: image error %.1f dB" % (channel, figure))
    return ok


def check_testbench_files():
    directory = os.path.join(BUILD, "check_gen")
    status = gen.main(["--case", "mixed_points", "--antennas", "12", "--dumps", "4", "--lose", "1:3",
                       "--duplicate", "1:5", "--duplicate", "2:7", "--first-seq", "4294967294",
                       "--out", directory])
    ok = expect(status == 0, "generator ran")
    ok &= expect(replay.main([directory]) == 0, "frames replayed through the packet rules match the expected files")

    # replay a 264-antenna dump whose mask flags antenna 263 through word 8
    directory = os.path.join(BUILD, "check_gen_264")
    status = gen.main(["--case", "mixed_points", "--antennas", "264", "--dumps", "1", "--flag-antennas", "8-255,263",
                       "--channels", "0", "31", "--out", directory])
    ok &= expect(status == 0, "generator ran at 264 antennas")
    ok &= expect(replay.main([directory]) == 0, "264-antenna frames and nine mask words replay to the expected files")
    return ok


CHECKS = [
    ("tables", check_tables),
    ("fft", check_fft),
    ("packet", check_packet),
    ("r9", check_r9),
    ("half_cell", check_half_cell),
    ("r1", check_r1),
    ("saturation", check_saturation),
    ("scaling", check_scaling),
    ("testbench_files", check_testbench_files),
]


def main():
    parser = argparse.ArgumentParser(description="Run the model checks")
    parser.add_argument("--only", nargs="*", help="run only these checks")
    parser.add_argument("--plant", choices=sorted(FAULTS), help="plant a fault before running")
    args = parser.parse_args()

    if args.plant:
        print("planted fault %s: %s" % (args.plant, FAULTS[args.plant]), flush=True)
        plant(args.plant)
    passed = failed = 0
    for name, function in CHECKS:
        if args.only and name not in args.only:
            continue
        start = time.time()
        print("check %s" % name, flush=True)
        try:
            ok = function()
        except Exception:
            traceback.print_exc()
            ok = False
        print("  %s %s (%.1f s)" % (name, "passed" if ok else "FAILED", time.time() - start), flush=True)
        passed += ok
        failed += not ok
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
