# Replay testbench files through the model
import argparse
import json
import os
import struct
import sys

import numpy as np

from . import packet, registers
from .ingest import CHANNELS, Calibration
from .pipeline import flags_word, image_dump


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def apply_registers(frames):
    """Collect the register writes of the host frames into tables."""
    space = {}
    for frame in frames:
        if not packet.check_fcs(frame) or struct.unpack(">H", frame[12:14])[0] != packet.HOST_ETHERTYPE:
            raise ValueError("bad host frame")
        count = frame[14 + 16]
        body = frame[46:46 + 8 * count]
        for index in range(count):
            word0, data = struct.unpack(">II", body[8 * index:8 * index + 8])
            if word0 >> 30 == 1:
                space[word0 & 0xFFFFFF] = data
    antennas = space[registers.ANTENNA_COUNT]

    def table(base, count, bits):
        return np.array([signed(space.get(base + 4 * i, 0), bits) for i in range(count)], dtype=np.int64)

    gains = table(registers.GAINS, antennas * 4, 18).reshape(antennas, 2, 2)
    positions = table(registers.POSITIONS, antennas * 2, 17).reshape(antennas, 2)
    mask_words = [space.get(registers.ANTENNA_MASK + 4 * word, 0) for word in range(registers.MASK_WORDS)]
    calibration = Calibration(
        gains=gains, positions=positions, scale=table(registers.SCALE, CHANNELS, 18),
        shift=np.array([space.get(registers.SHIFT + 4 * c, 0) & 15 for c in range(CHANNELS)], dtype=np.int64),
        antenna_mask=np.array([(mask_words[a // 32] >> (a % 32)) & 1
                               for a in range(registers.ANTENNAS_MAX)], dtype=bool),
        channel_mask=np.array([(space.get(registers.CHANNEL_MASK, 0) >> c) & 1 for c in range(CHANNELS)], dtype=bool),
        headroom=space.get(registers.CORR_HEADROOM, 0))
    kernel = table(registers.KERNEL, 1024, 18)
    correction = table(registers.CORRECTION, 256, 18)
    return antennas, calibration, kernel, correction


def newer(seq, current):
    return 1 <= (seq - current) % (1 << 32) <= (1 << 31) - 1


def collect_dumps(frames, antennas):
    """Packet engine rules: bitmap per dump, duplicates and older dumps dropped, a newer dump aborts,
    a wrong antenna count drops its dump."""
    dumps, current = [], None
    for frame in frames:
        item = packet.parse_correlator(frame)
        if item is None:
            continue
        if current is not None and item["seq"] != current["seq"] and not newer(item["seq"], current["seq"]):
            continue
        if current is None or item["seq"] != current["seq"]:
            if current is not None and not current["complete"]:
                current["status"] = "dropped"
            current = dict(seq=item["seq"], count=item["count"], received={}, complete=False, status=None)
            dumps.append(current)
        if item["antennas"] != antennas:
            current["status"] = "dropped"
            current["wrong_count"] = True
        if item["index"] in current["received"] or current.get("wrong_count"):
            continue
        current["received"][item["index"]] = item
        if len(current["received"]) == current["count"]:
            current["complete"] = True
            current["status"] = "imaged"
    return dumps


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check testbench files against a fresh model run")
    parser.add_argument("directory")
    args = parser.parse_args(argv)

    host = packet.read_records(os.path.join(args.directory, "host_frames.bin"))
    antennas, calibration, kernel, correction = apply_registers(host)
    with open(os.path.join(args.directory, "expected", "meta.json")) as handle:
        meta = json.load(handle)
    second = calibration
    if meta.get("recalibrate") is not None:
        second = apply_registers(host + packet.read_records(os.path.join(args.directory, "recal_frames.bin")))[1]
    dumps = collect_dumps(packet.read_records(os.path.join(args.directory, "corr_frames.bin")), antennas)
    p, q = packet.baseline_pairs(antennas)
    failed = 0
    for number, (dump, expected) in enumerate(zip(dumps, meta["dumps"])):
        same_status = (dump["status"] or "dropped") == expected["status"]
        print("dump seq %d: %s, meta says %s" % (dump["seq"], dump["status"], expected["status"]), flush=True)
        failed += not same_status
        if dump["status"] != "imaged" or not same_status:
            continue
        samples = np.concatenate([dump["received"][index]["samples"] for index in range(dump["count"])])
        used = second if meta.get("recalibrate") is not None and number >= meta["recalibrate"] else calibration
        _, results = image_dump(used, p, q, samples, kernel, correction, channels=meta["channels"])
        for image in expected["images"]:
            result = results[image["channel"]]
            with open(os.path.join(args.directory, "expected", image["file"]), "rb") as handle:
                stored = np.frombuffer(handle.read(), dtype="<i2").reshape(256, 256)
            same = (np.array_equal(stored, result["image"]) and image["exponent"] == result["exponent"]
                    and image["flags"] & 3 == flags_word(result))
            failed += not same
            if not same:
                print("  channel %d differs" % image["channel"], flush=True)
    failed += len(dumps) != len(meta["dumps"])
    print("replay: %d dumps, %d mismatches" % (len(dumps), failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
