#!/usr/bin/env python3
# fft_top abort and port-down smoke test against the reference

import math
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

from fft_ref import channel_ref

HEADROOM = 1
CHANNELS = 3
BEAT, ABORT, DOWN, WAIT_ROW_WRITES, WAIT_IMAGE_WRITES, WAIT_IMAGES, IDLE = range(7)


def band_rows(band, rhos):
    return [(16 + 32 * band + rho) % 256 for rho in rhos]


def make_channel(rng):
    bands = rng.sample(range(8), 2)
    plan = {bands[0]: sorted(rng.sample(range(32), 3)), bands[1]: sorted(rng.sample(range(32), 5))}
    exponents = [rng.randrange(8) for _ in range(8)]
    rows = {}
    for band, rhos in plan.items():
        for y in band_rows(band, rhos):
            amplitude = rng.choice((150, 2500, 30000, 65535))
            if rng.random() < 0.5:
                tone = rng.randrange(256)
                rows[y] = [(int(round(amplitude * math.cos(2 * math.pi * tone * n / 256))),
                            int(round(amplitude * math.sin(2 * math.pi * tone * n / 256)))) for n in range(256)]
            else:
                rows[y] = [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
                           for _ in range(256)]
    return plan, exponents, rows


def beats(channel_number, channel, seq):
    plan, exponents, rows = channel
    lines = []
    for band in range(8):
        rhos = sorted(plan.get(band, []))
        mask = sum(1 << rho for rho in rhos)
        lines.append("%x 1 %09x 00 %02x %x %x 0 %08x" % (BEAT, mask, channel_number, band, exponents[band], seq))
        for y in band_rows(band, rhos):
            for re, im in rows[y]:
                lines.append("%x 0 %09x %02x %02x %x %x 0 %08x" % (
                    BEAT, ((im & 0x3FFFF) << 18) | (re & 0x3FFFF), y, channel_number, band, exponents[band], seq))
    return lines


def item(kind, value):
    return "%x 0 000000000 00 00 0 0 0 %08x" % (kind, value)


def scenarios(rng):
    """Give each case its items, the images it must announce in order, and the abort paths it must take."""
    made = {}

    def channel(seq, number):
        if (seq, number) not in made:
            made[(seq, number)] = make_channel(rng)
        return made[(seq, number)]

    def dump(seq, count):
        lines = []
        for number in range(count):
            lines += beats(number, channel(seq, number), seq)
        return lines

    result = {}

    # ports down while the row pass writes the first group of dump 0x101
    first = beats(0, channel(0x101, 0), 0x101)
    data = next(index for index, line in enumerate(first) if line.split()[1] == "0")
    cut = next(index for index in range(data, len(first)) if first[index].split()[1] == "1")
    lines = first[:cut + 1] + [item(WAIT_ROW_WRITES, 1), item(DOWN, 400), item(IDLE, 4)] + first[cut + 1:]
    lines += beats(1, channel(0x101, 1), 0x101) + dump(0x102, 3)
    result["row-down"] = (lines, [(0x102, n) for n in range(3)], ["filtered"])

    # ports down while the column pass writes channel 0, with channel 1 in the row pass
    lines = dump(0x111, 2) + [item(WAIT_IMAGE_WRITES, 5), item(DOWN, 200), item(IDLE, 4)] + dump(0x112, 2)
    result["column-down"] = (lines, [(0x112, n) for n in range(2)], [])

    # abort in the middle of a row while channel 0 is in its column pass
    second = beats(1, channel(0x201, 1), 0x201)
    middle = next(index for index, line in enumerate(second) if line.split()[1] == "0") + 100
    lines = beats(0, channel(0x201, 0), 0x201) + [item(WAIT_IMAGE_WRITES, 1)] + second[:middle]
    lines += [item(ABORT, 0x201)] + second[middle:] + beats(2, channel(0x201, 2), 0x201) + dump(0x202, 2)
    result["abort"] = (lines, [(0x201, 0), (0x202, 0), (0x202, 1)], ["padded", "skipped", "closed", "filtered"])

    # move the abort through channel 1, from before its first header to its last word
    second = beats(1, channel(0x201, 1), 0x201)
    first_word = next(index for index, line in enumerate(second) if line.split()[1] == "0")
    for offset, position in (("header", 0), ("band", 1), ("row-start", first_word + 1),
                             ("row-end", first_word + 255), ("last", len(second) - 1)):
        seq = 0x220 + 2 * len(result)
        lines = beats(0, channel(seq, 0), seq) + [item(WAIT_IMAGE_WRITES, 1)]
        lines += beats(1, channel(0x201, 1), seq)[:position] + [item(ABORT, seq)]
        lines += beats(1, channel(0x201, 1), seq)[position:] + dump(seq + 1, 1)
        result["abort-" + offset] = (lines, [(seq, 0), (seq + 1, 0)], ["skipped"] if position else [])

    # abort a dump behind an older one, then a dump none of whose bands has arrived
    later = beats(0, channel(0x302, 0), 0x302)
    middle = next(index for index, line in enumerate(later) if line.split()[1] == "0") + 300
    lines = dump(0x301, 2) + later[:middle] + [item(ABORT, 0x302)] + later[middle:]
    lines += [item(ABORT, 0x303)] + dump(0x303, 1) + dump(0x304, 1)
    result["older"] = (lines, [(0x301, 0), (0x301, 1), (0x304, 0)], ["padded", "skipped", "filtered"])
    return result, made


def read_memory(path):
    words = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            words.append(None if "x" in line.lower() else int(line, 16))
    return words


def main():
    workdir = Path(sys.argv[1]).resolve()
    rtl = Path(sys.argv[2])
    workdir.mkdir(parents=True, exist_ok=True)
    rng = random.Random(11)
    cases, made = scenarios(rng)
    correction = [(1 if p % 2 == 0 else -1) * (16384 + rng.randint(-2000, 6000)) for p in range(256)]

    # build the testbench once
    here = Path(__file__).resolve().parent
    sources = sorted(str(path) for path in rtl.glob("*.v"))
    print("building the testbench in %s" % workdir)
    build = subprocess.run(["verilator", "--binary", "--timing", "-O2", "-j", "1", "-Wno-fatal", "-Wno-lint",
                            "-Wno-style", "--top-module", "tb_fft_events", "--Mdir", str(workdir / "obj"),
                            "-o", "tb", str(here / "tb_fft_events.v")] + sources,
                           capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stdout[-3000:] + build.stderr[-3000:])
        print("FAIL testbench did not build")
        return 1

    passed = failed = 0
    for name, (lines, expected, paths) in cases.items():
        casedir = workdir / name
        shutil.rmtree(casedir, ignore_errors=True)
        casedir.mkdir()
        (casedir / "items.txt").write_text("\n".join(lines) + "\n")
        with open(casedir / "correction.hex", "w") as handle:
            for value in correction:
                handle.write("%05x\n" % (value & 0x3FFFF))
        print("case %s: %d items, %d images expected" % (name, len(lines), len(expected)))
        run = subprocess.run([str(workdir / "obj" / "tb"), "+images=%d" % len(expected)], cwd=casedir,
                             capture_output=True, text=True, timeout=1800)
        print("".join("  " + line + "\n" for line in run.stdout.splitlines() if not line.startswith("-")), end="")
        problems = []
        if run.returncode != 0 or "testbench errors 0" not in run.stdout:
            problems.append("testbench reported errors")
        counts = {}
        found = re.search(r"(\d+) padded samples, (\d+) sets skipped, (\d+) halves closed, (\d+) words filtered",
                          run.stdout)
        if found:
            counts = dict(zip(("padded", "skipped", "closed", "filtered"), (int(value) for value in found.groups())))
        for path in ("padded", "skipped", "closed", "filtered"):
            if path not in counts:
                problems.append("no count of %s paths" % path)
            elif path in paths and counts[path] == 0:
                problems.append("the case never took the %s path" % path)

        # compare each announced image with the reference of its channel
        announced = []
        images_file = casedir / "images.txt"
        for line in images_file.read_text().splitlines() if images_file.exists() else []:
            number, slot, seq, exponent, grid_sat, fft_sat = (int(field) for field in line.split())
            announced.append((seq, number, exponent, grid_sat, fft_sat))
        if [entry[:2] for entry in announced] != expected:
            problems.append("announced %s, expected %s" % (
                [(hex(seq), number) for seq, number, *_ in announced], [(hex(seq), n) for seq, n in expected]))
        for position, (seq, number, exponent, grid_sat, fft_sat) in enumerate(announced):
            if (seq, number) not in expected:
                continue
            plan, exponents, rows = made[(seq, number)]
            image, reference_exponent, reference_sat = channel_ref(rows, exponents, correction, HEADROOM)
            words = read_memory(casedir / ("image%d.hex" % position))
            mismatches = 0
            for p in range(256):
                for q in range(0, 256, 2):
                    word = words[(p * 256 + q) // 2]
                    if word is None:
                        mismatches += 2
                        continue
                    low, high = word & 0xFFFF, word >> 16
                    low -= (low & 0x8000) << 1
                    high -= (high & 0x8000) << 1
                    mismatches += (low != image[p][q]) + (high != image[p][q + 1])
            if mismatches or (exponent, grid_sat, fft_sat) != (reference_exponent, 0, int(reference_sat)):
                problems.append("image %d (channel %d of dump %#x): %d pixel mismatches, flags %s expected %s" % (
                    position, number, seq, mismatches, (exponent, grid_sat, fft_sat),
                    (reference_exponent, 0, int(reference_sat))))
        if problems:
            for problem in problems:
                print("FAIL case %s: %s" % (name, problem))
            failed += 1
        else:
            print("case %s passed, %d images bit exact" % (name, len(announced)))
            passed += 1

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
