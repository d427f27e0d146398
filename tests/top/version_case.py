#!/usr/bin/env python3
"""Single packets of header versions 1, 2 and 3 at ANTENNA_COUNT 264 and then 256."""
import argparse
import json
import os
import struct
import sys
import zlib

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model import packet  # noqa: E402
from model.cases import Case  # noqa: E402
from model.registers import setup_frames  # noqa: E402

ABORT_INCOMPLETE = 1
ABORT_ANTENNA_COUNT = 3

# Each packet starts a new dump: (ANTENNA_COUNT in force, header version, antenna count it carries).
# The packets after the first four are sent once the script has set ANTENNA_COUNT to 256.
PACKETS = [
    (264, 1, 8),
    (264, 2, 264),
    (264, 2, 256),
    (264, 1, 256),
    (256, 2, 256),
    (256, 1, 256),
    (256, 2, 264),
    (256, 3, 256),
]


def header_packet(seq, timestamp, version, antennas, packets, samples):
    """First packet of a dump, with the antenna count field of its version set to antennas."""
    frame = bytearray(packet.correlator_packet(seq, timestamp, 0, packets, 0, antennas, samples,
                                               2 if version == 2 else 1)[:-4])
    frame[14 + 2] = version
    if version != 2:
        frame[14 + 23] = antennas & 0xFF
    return bytes(frame) + struct.pack("<I", zlib.crc32(bytes(frame)) & 0xFFFFFFFF)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(os.path.join(args.out, "expected"), exist_ok=True)

    # Set up the 264-antenna station
    case = Case("mixed_points", antennas=264)
    host = setup_frames(case.calibration, case.antennas, case.kernel, case.correction)
    packet.write_records(os.path.join(args.out, "host_frames.bin"), host)

    # Send one packet of each kind, every one the first of its dump
    samples = np.zeros((5, 32, 4), dtype=np.int64)
    frames, dumps = [], []
    counters = dict(fcs_errors=0, packets_dropped=0, duplicates=0, packets=0)
    open_seq = None
    for number, (antenna_count, version, antennas) in enumerate(PACKETS):
        seq = number + 1
        timestamp = (number + 1) * 1000000
        frames.append(header_packet(seq, timestamp, version, antennas, packet.packets_per_dump(antenna_count),
                                    samples))
        if version not in packet.HEADER_VERSIONS:
            counters["packets_dropped"] += 1
            outcome = "bad header"
            print("version_case: packet %d, version %d at ANTENNA_COUNT %d: %s" % (seq, version, antenna_count, outcome))
            continue
        wrong = antennas != antenna_count or (version == 1 and antenna_count > 256)
        if open_seq is not None:
            dumps.append(dict(seq=open_seq[0], timestamp=open_seq[1], packets=1, lost=[], duplicated=[],
                              status="dropped", reason=ABORT_INCOMPLETE))
            open_seq = None
        if wrong:
            counters["packets_dropped"] += 1
            dumps.append(dict(seq=seq, timestamp=timestamp, packets=1, lost=[], duplicated=[], status="dropped",
                              reason=ABORT_ANTENNA_COUNT))
            outcome = "reason 3"
        else:
            counters["packets"] += 1
            open_seq = (seq, timestamp)
            outcome = "accepted"
        print("version_case: packet %d, version %d with antenna count %d at ANTENNA_COUNT %d: %s"
              % (seq, version, antennas, antenna_count, outcome))
    if open_seq is not None:
        dumps.append(dict(seq=open_seq[0], timestamp=open_seq[1], packets=1, lost=[], duplicated=[],
                          status="dropped", reason=None))
    dumps.sort(key=lambda dump: dump["seq"])

    packet.write_records(os.path.join(args.out, "corr_frames.bin"), frames)
    meta = dict(case="versions", antennas=264, channels=list(range(32)), dumps=dumps, counters=counters)
    with open(os.path.join(args.out, "expected", "meta.json"), "w") as handle:
        json.dump(meta, handle, indent=1)
    print("version_case: wrote %d correlator frames and %d host frames to %s" % (len(frames), len(host), args.out))


if __name__ == "__main__":
    main()
