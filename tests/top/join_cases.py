#!/usr/bin/env python3
"""Join cases of model.gen into one run that changes the station between them."""
import argparse
import json
import os
import shutil
import struct
import sys
import zlib

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model import packet, registers  # noqa: E402

CALIBRATION_BANK_FLAG = 1 << 2


def host_operations(frame):
    """Register ops of a request frame as (write, address, data)."""
    count = frame[14 + 16]
    operations = []
    for index in range(count):
        word, data = struct.unpack(">II", frame[14 + 32 + 8 * index:14 + 40 + 8 * index])
        operations.append((word >> 30 == 1, word & 0xFFFFFF, data))
    return operations


def version_one_copy(frame, seq, timestamp, antenna_byte):
    """The frame as a version-1 packet of another dump, with antenna_byte in its antenna count field."""
    body = bytearray(frame[:-4])
    header = 14
    body[header + 2] = 1
    body[header + 4:header + 8] = struct.pack(">I", seq)
    body[header + 8:header + 16] = struct.pack(">Q", timestamp)
    body[header + 23] = antenna_byte
    body[header + 24:header + 26] = b"\0\0"
    return bytes(body) + struct.pack("<I", zlib.crc32(bytes(body)) & 0xFFFFFFFF)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--version-one-after", type=int, metavar="PART",
                        help="after this part (counted from 1), send the first packet of the part as a version-1 "
                             "packet of a new dump, with the low byte of its antenna count")
    parser.add_argument("parts", nargs="+", help="case folders written by model.gen, in the order they are sent")
    args = parser.parse_args()

    os.makedirs(os.path.join(args.out, "expected"), exist_ok=True)
    shutil.copy(os.path.join(args.parts[0], "host_frames.bin"), os.path.join(args.out, "host_frames.bin"))

    # Take the frames, images and dumps of each part in turn
    frames, dumps = [], []
    counters = dict(fcs_errors=0, packets_dropped=0, duplicates=0, packets=0)
    meta = None
    bank = 1
    for number, part in enumerate(args.parts, start=1):
        with open(os.path.join(part, "expected", "meta.json")) as handle:
            part_meta = json.load(handle)
        meta = meta or part_meta
        part_frames = packet.read_records(os.path.join(part, "corr_frames.bin"))
        frames += part_frames
        for name in counters:
            counters[name] += part_meta["counters"][name]
        for dump in part_meta["dumps"]:
            for image in dump.get("images", []):
                image["flags"] = (image["flags"] & ~CALIBRATION_BANK_FLAG) | (bank << 2)
                shutil.copy(os.path.join(part, "expected", image["file"]),
                            os.path.join(args.out, "expected", image["file"]))
            dumps.append(dump)
        print("join_cases: part %d, %d antennas, %d frames, dumps %s, calibration bank %d"
              % (number, part_meta["antennas"], len(part_frames), [dump["seq"] for dump in part_meta["dumps"]], bank))

        # Load the next part's own set-up once RUN is 0, which also commits its tables into the other bank
        if number > 1:
            load = [packet.register_request(0x400 * number, [(True, registers.CONTROL, 0)])]
            for index, frame in enumerate(packet.read_records(os.path.join(part, "host_frames.bin"))):
                load.append(packet.register_request(0x400 * number + 1 + index, host_operations(frame)))
            packet.write_records(os.path.join(args.out, "load_%d.bin" % number), load)
            print("join_cases: load_%d.bin holds %d register frames" % (number, len(load)))

        # Start a new dump with a version-1 copy of the part's first packet
        if number == args.version_one_after:
            seq = dumps[-1]["seq"] + 1
            timestamp = dumps[-1]["timestamp"] + 1000
            frames.append(version_one_copy(part_frames[0], seq, timestamp, part_meta["antennas"] & 0xFF))
            counters["packets_dropped"] += 1
            dumps.append(dict(seq=seq, timestamp=timestamp, packets=1, lost=[], duplicated=[], status="dropped",
                              reason=3))
            print("join_cases: a version-1 packet of dump %d with antenna count byte %d follows part %d"
                  % (seq, part_meta["antennas"] & 0xFF, number))
        bank ^= 1

    seqs = [dump["seq"] for dump in dumps]
    if seqs != sorted(set(seqs)):
        sys.exit("join_cases: the parts must use rising sequence numbers, got %s" % seqs)
    packet.write_records(os.path.join(args.out, "corr_frames.bin"), frames)
    meta.update(dumps=dumps, counters=counters, parts=args.parts)
    with open(os.path.join(args.out, "expected", "meta.json"), "w") as handle:
        json.dump(meta, handle, indent=1)
    print("join_cases: wrote %d correlator frames and %d dumps to %s" % (len(frames), len(dumps), args.out))


if __name__ == "__main__":
    main()
