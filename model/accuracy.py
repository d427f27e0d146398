# Image error against the double-precision reference
import argparse
import multiprocessing
import sys
import time

import numpy as np

from .cases import Case, sky_names
from .ingest import CHANNELS
from .pipeline import image_dump
from .reference import error_db, reference_image

LIMIT_DB = 50.0
MAX_JOBS = 2
CHANNEL_RANGES = ((0, 7), (8, 15), (16, 23), (24, 31))


def observe(case):
    """Samples of the sky with its receiver noise added, and its flagged antennas masked."""
    samples = case.samples()
    noise = case.sky.get("receiver_noise_rms", 0)
    if noise:
        rng = np.random.default_rng(case.sky.get("noise_seed", 1))
        samples = samples + np.floor(rng.normal(0.0, noise, samples.shape) + 0.5).astype(np.int64)

        # Keep clear of -32768, which marks an invalid sample
        samples = np.clip(samples, -32767, 32767)
    for antenna in case.sky.get("flagged_antennas", []):
        case.calibration.antenna_mask[antenna] = True
    return samples


def run_sky(job):
    sky, channels, antennas = job
    start = time.time()
    case = Case(sky, antennas=antennas)
    samples = observe(case)
    ingested, results = image_dump(case.calibration, case.p, case.q, samples, case.kernel,
                                   case.correction, channels=channels)
    rows = []
    for channel in channels:
        result = results[channel]
        reference = reference_image(case, samples, ingested, channel)
        figure = error_db(result["image"], result["exponent"], reference)
        peak = int(np.abs(result["image"]).max())
        flags = ("grid_sat " if result["grid_sat"] else "") + ("fft_sat" if result["fft_sat"] else "")
        rows.append((sky, channel, case.frequencies[channel] / 1e6, int(case.calibration.shift[channel]),
                     result["exponent"], peak, figure, flags.strip() or "-"))
        print("%-16s ch %2d  %6.1f MHz  s_c %2d  E %3d  peak %5d  %6.1f dB %s" % rows[-1], flush=True)
    conditions = "noise %s, %d antennas flagged" % (case.sky.get("receiver_noise_rms", 0),
                                                   int(case.calibration.antenna_mask.sum()))
    worst = min(row[6] for row in rows)
    print("%-16s %d antennas, worst %.1f dB %s, %s, %d channels (%.0f s)"
          % (sky, antennas, worst, "pass" if worst >= LIMIT_DB else "FAIL", conditions, len(rows),
             time.time() - start), flush=True)
    return (sky, antennas), conditions, rows


def write_table(path, keys, outcomes):
    with open(path, "w") as handle:
        handle.write("| Sky | Antennas | Conditions | " + " | ".join("ch %d-%d" % span for span in CHANNEL_RANGES)
                     + " | Worst |\n")
        handle.write("|---|---|---|" + "---|" * len(CHANNEL_RANGES) + "---|\n")
        for sky, antennas in keys:
            conditions, rows = outcomes[sky, antennas]
            cells = []
            for low, high in CHANNEL_RANGES:
                figures = [row[6] for row in rows if low <= row[1] <= high]
                cells.append("%.1f" % min(figures) if figures else "-")
            worst = min(row[6] for row in rows)
            handle.write("| %s | %d | %s | %s | %.1f |\n" % (sky, antennas, conditions, " | ".join(cells), worst))
        handle.write("\n| Sky | Antennas | Channel | MHz | s_c | E | Peak | Error (dB) | Flags |\n")
        handle.write("|---|---|---|---|---|---|---|---|---|\n")
        for sky, antennas in keys:
            for row in outcomes[sky, antennas][1]:
                handle.write("| %s | %d | %d | %.1f | %d | %d | %d | %.1f | %s |\n" % ((row[0], antennas) + row[1:]))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Model image error in dB below the image peak")
    parser.add_argument("--skies", nargs="*", default=None)
    parser.add_argument("--channels", type=int, nargs="*", default=list(range(CHANNELS)))
    parser.add_argument("--antennas", type=int, nargs="*", default=[256], help="antenna counts, each run in turn")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS, help="worker processes, at most %d" % MAX_JOBS)
    parser.add_argument("--table", help="write the results as markdown tables to this file")
    args = parser.parse_args(argv)

    skies = args.skies or sky_names()
    keys = [(sky, antennas) for antennas in args.antennas for sky in skies]
    jobs = max(1, min(args.jobs, MAX_JOBS))
    start = time.time()
    print("accuracy: %d skies, %d channels each, %s antennas, %d processes"
          % (len(skies), len(args.channels), " and ".join(map(str, args.antennas)), jobs), flush=True)

    # Image the skies in parallel, one sky and antenna count per task
    tasks = [(sky, args.channels, antennas) for sky, antennas in keys]
    if jobs == 1:
        finished = [run_sky(task) for task in tasks]
    else:
        with multiprocessing.Pool(jobs) as pool:
            finished = list(pool.imap_unordered(run_sky, tasks))
    outcomes = {key: (conditions, rows) for key, conditions, rows in finished}

    # Report every channel below the limit
    failed = 0
    for sky, antennas in keys:
        low = [row for row in outcomes[sky, antennas][1] if row[6] < LIMIT_DB]
        for row in low:
            print("accuracy: %s at %d antennas, channel %d at %.1f dB is below %.0f dB"
                  % (sky, antennas, row[1], row[6], LIMIT_DB))
        failed += bool(low)

    # Give the worst figure of each sky and antenna count
    for sky, antennas in keys:
        worst = min(row[6] for row in outcomes[sky, antennas][1])
        print("accuracy: %-16s %3d antennas  worst %5.1f dB" % (sky, antennas, worst))

    if args.table:
        write_table(args.table, keys, outcomes)
        print("accuracy: table written to %s" % args.table)
    print("accuracy: %.0f s in all" % (time.time() - start))
    print("%d passed, %d failed" % (len(keys) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
