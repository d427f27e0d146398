# Testbench files for the top level
import argparse
import json
import os
import struct
import sys
import time
import zlib

import numpy as np

from . import packet
from .cases import Case, sky_names
from .pipeline import flags_word, image_dump
from .registers import bank_frames, calibration_frames, setup_frames

ABORT_INCOMPLETE = 1
ABORT_ANTENNA_COUNT = 3
CALIBRATION_BANK_FLAG = 1 << 2
DUMP_PERIOD_NS = 125_000_000


def injected_frame(kind, good, previous):
    """A frame that the packet engine must drop, sent just before the good packet."""
    if kind == "badfcs":
        # corrupt a sample byte, so that a copy taken by mistake would change the image
        frame = bytearray(good)
        frame[14 + 32 + 7] ^= 0x40
        return bytes(frame)
    if kind == "runt":
        # 40 bytes with a correct FCS, the first 22 bytes of the correlator header
        body = good[:14 + 22]
        return body + struct.pack("<I", zlib.crc32(body) & 0xFFFFFFFF)
    if kind == "foreign":
        return packet.ethernet(packet.IMAGER_MAC, packet.CORRELATOR_MAC, 0x0800, good[14:14 + 200])
    if kind == "stale":
        return previous
    raise SystemExit("gen: unknown injected frame kind %s" % kind)


def parse_packet_list(items):
    chosen = {}
    for item in items or []:
        dump, index = (int(value) for value in item.split(":"))
        chosen.setdefault(dump, set()).add(index)
    return chosen


def parse_antenna_list(text, antennas):
    """Antenna numbers from a list such as 8-255,263."""
    chosen = set()
    for item in text.split(","):
        first, _, last = item.partition("-")
        first, last = int(first), int(last or first)
        if not 0 <= first <= last < antennas:
            raise SystemExit("gen: antennas %s are not within 0 to %d" % (item, antennas - 1))
        chosen.update(range(first, last + 1))
    return sorted(chosen)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write correlator frames, host frames and expected images")
    parser.add_argument("--case", default="zenith_bright", choices=sky_names())
    parser.add_argument("--dumps", type=int, default=1)
    parser.add_argument("--antennas", type=int, default=256)
    parser.add_argument("--out", required=True)
    parser.add_argument("--first-seq", type=int, default=1, help="sequence number of the first dump")
    parser.add_argument("--seq-step", type=int, default=1, help="sequence number increment between dumps")
    parser.add_argument("--duplicate", action="append", metavar="DUMP:PACKET",
                        help="send this packet twice (dump counted from 0)")
    parser.add_argument("--lose", action="append", metavar="DUMP:PACKET", help="never send this packet")
    parser.add_argument("--inject", action="append", metavar="KIND:DUMP:PACKET",
                        help="send a frame to be dropped before this packet: badfcs, runt, foreign or stale")
    parser.add_argument("--dump-per-packet", action="append", metavar="DUMP:COUNT",
                        help="before this dump, send COUNT packets that each start a new dump and are dropped "
                             "with reason 1 by the next; they take the sequence numbers before the dump's own")
    parser.add_argument("--timestamp-base", type=lambda text: int(text, 0), default=0,
                        help="added to every dump timestamp, to exercise the upper 16 bits")
    parser.add_argument("--recalibrate", type=int, metavar="DUMP",
                        help="from this dump on, image with new gains that the testbench loads and commits")
    parser.add_argument("--channels", type=int, nargs="*", default=list(range(32)))
    parser.add_argument("--header-version", type=int, choices=packet.HEADER_VERSIONS,
                        help="correlator header version (default 1 up to 256 antennas, 2 above)")
    parser.add_argument("--flag-antennas", metavar="LIST",
                        help="set the mask bits of these antennas, for example 8-255,263")
    parser.add_argument("--headroom", type=int, metavar="H",
                        help="CORR_HEADROOM written in the set-up and used by the model, 0 to 255")
    parser.add_argument("--second-set", type=int, metavar="DUMP",
                        help="from this dump on, image with a second set of every double-banked table, whose "
                             "writes the testbench sends and commits (second_set_frames.bin)")
    args = parser.parse_args(argv)

    start = time.time()
    case = Case(args.case, antennas=args.antennas)
    if args.headroom is not None:
        if not 0 <= args.headroom <= 255:
            raise SystemExit("gen: CORR_HEADROOM %d is not within 0 to 255" % args.headroom)
        case.calibration.headroom = args.headroom
    print("case %s, %d antennas, s_c %s, CORR_HEADROOM %d"
          % (args.case, case.antennas, " ".join(map(str, case.calibration.shift)), case.calibration.headroom),
          flush=True)
    os.makedirs(os.path.join(args.out, "expected"), exist_ok=True)

    # flag the chosen antennas
    flagged = []
    if args.flag_antennas:
        flagged = parse_antenna_list(args.flag_antennas, case.antennas)
        case.calibration.antenna_mask[flagged] = True
        print("flagged %d antennas through the mask" % len(flagged), flush=True)

    # find what the packet engine makes of the header
    version = packet.header_version(case.antennas, args.header_version)
    probe = packet.correlator_packet(0, 0, 0, 1, 0, case.antennas, np.zeros((1, 32, 4), dtype=np.int64), version)
    carried = packet.parse_correlator(probe)["antennas"]
    wrong_count = carried != case.antennas
    accepted = "packets_dropped" if wrong_count else "packets"
    print("header version %d, antenna count %d in the header%s"
          % (version, carried, ", every dump dropped with reason 3" if wrong_count else ""), flush=True)

    # register set-up
    host = setup_frames(case.calibration, case.antennas, case.kernel, case.correction)
    packet.write_records(os.path.join(args.out, "host_frames.bin"), host)
    print("wrote %d host frames" % len(host), flush=True)

    # second calibration set, loaded into the inactive bank and committed by the testbench
    calibration = case.calibration
    bank_flag = CALIBRATION_BANK_FLAG
    if args.recalibrate is not None:
        second = case.recalibrated()
        recalibration = calibration_frames(second, case.antennas, first_tag=0x800)
        packet.write_records(os.path.join(args.out, "recal_frames.bin"), recalibration)
        print("wrote %d frames of the second calibration set" % len(recalibration), flush=True)

    # second complete set, sent and committed by the testbench
    if args.second_set is not None:
        if args.recalibrate is not None:
            raise SystemExit("gen: --second-set and --recalibrate each load a second set, give one of them")
        second = case.second_set()
        set_frames = bank_frames(second, case.antennas, first_tag=0xC00)
        packet.write_records(os.path.join(args.out, "second_set_frames.bin"), set_frames)
        print("wrote %d frames of the second set, s_c %s" % (len(set_frames), " ".join(map(str, second.shift))),
              flush=True)

    duplicates = parse_packet_list(args.duplicate)
    losses = parse_packet_list(args.lose)
    injections = {}
    for item in args.inject or []:
        kind, dump, index = item.split(":")
        injections.setdefault((int(dump), int(index)), []).append(kind)
    single_packet_dumps = {}
    for item in args.dump_per_packet or []:
        dump, count = (int(value) for value in item.split(":"))
        single_packet_dumps[dump] = single_packet_dumps.get(dump, 0) + count
    frames, dumps = [], []
    counters = dict(fcs_errors=0, packets_dropped=0, duplicates=0, packets=0)
    previous = None
    next_seq = args.first_seq
    for dump in range(args.dumps):
        timestamp = args.timestamp_base + (dump + 1) * DUMP_PERIOD_NS
        samples = case.samples(dump)

        # dumps of one packet each, every one cut short by the next
        count = single_packet_dumps.get(dump, 0)
        for index in range(count):
            seq = next_seq & 0xFFFFFFFF
            next_seq += args.seq_step
            opened = timestamp - (count - index) * 1000
            frames.append(packet.dump_packets(seq, opened, case.antennas, samples, version)[0])
            counters[accepted] += 1
            dumps.append(dict(seq=seq, timestamp=opened, packets=1, lost=[], duplicated=[], status="dropped",
                              reason=ABORT_ANTENNA_COUNT if wrong_count else ABORT_INCOMPLETE))
        if count:
            print("%d dumps of one packet before dump %d" % (count, dump), flush=True)

        seq = next_seq & 0xFFFFFFFF
        next_seq += args.seq_step
        packets = packet.dump_packets(seq, timestamp, case.antennas, samples, version)
        for index, frame in enumerate(packets):
            for kind in injections.get((dump, index), ()):
                if kind == "stale" and previous is None:
                    # a packet of the dump before the first one, which is older than the current dump
                    previous = packet.dump_packets((seq - 1) & 0xFFFFFFFF, timestamp - DUMP_PERIOD_NS, case.antennas,
                                                   samples, version)[0]
                frames.append(injected_frame(kind, frame, previous))
                counters["fcs_errors" if kind == "badfcs" else "packets_dropped"] += 1
            if index in losses.get(dump, ()):
                continue
            frames.append(frame)
            counters[accepted] += 1
            if index in duplicates.get(dump, ()):
                frames.append(frame)
                counters["packets_dropped" if wrong_count else "duplicates"] += 1
        previous = packets[0]
        if args.recalibrate is not None and dump == args.recalibrate:
            calibration = second
            bank_flag = 0
        if args.second_set is not None and dump == args.second_set:
            calibration = second
        record = dict(seq=seq, timestamp=timestamp, packets=len(packets),
                      lost=sorted(losses.get(dump, ())), duplicated=sorted(duplicates.get(dump, ())))

        # a header count other than ANTENNA_COUNT drops the dump at its first packet
        if wrong_count:
            record["status"] = "dropped"
            record["reason"] = ABORT_ANTENNA_COUNT
            dumps.append(record)
            print("dump %d seq %d dropped (antenna count %d)" % (dump, seq, carried), flush=True)
            continue

        # a dump missing a packet is aborted when the next one starts
        if losses.get(dump):
            record["status"] = "dropped"
            record["reason"] = ABORT_INCOMPLETE if dump + 1 < args.dumps else None
            dumps.append(record)
            print("dump %d seq %d dropped (lost packets %s)" % (dump, seq, record["lost"]), flush=True)
            continue

        _, results = image_dump(calibration, case.p, case.q, samples, case.kernel, case.correction,
                                channels=args.channels)
        record["status"] = "imaged"
        record["images"] = []
        for channel, result in results.items():
            name = "dump%04d_ch%02d.bin" % (seq, channel)
            with open(os.path.join(args.out, "expected", name), "wb") as handle:
                handle.write(result["image"].astype("<i2").tobytes())
            record["images"].append(dict(channel=channel, exponent=int(result["exponent"]),
                                         flags=flags_word(result) | bank_flag, file=name,
                                         peak=int(np.abs(result["image"]).max())))
        dumps.append(record)
        print("dump %d seq %d imaged, %d channels (%.0f s)" % (dump, seq, len(results), time.time() - start),
              flush=True)

    packet.write_records(os.path.join(args.out, "corr_frames.bin"), frames)
    meta = dict(case=args.case, antennas=case.antennas, shift=[int(s) for s in case.calibration.shift],
                headroom=int(case.calibration.headroom), channels=args.channels, dumps=dumps, counters=counters, recalibrate=args.recalibrate,
                injected=sorted("%s:%d:%d" % (kind, key[0], key[1]) for key, kinds in injections.items()
                                for kind in kinds))

    # add the new keys only when asked for, so earlier cases keep their meta
    if args.header_version is not None:
        meta["header_version"] = version
    if flagged:
        meta["flagged_antennas"] = flagged
    if args.second_set is not None:
        meta["second_set"] = args.second_set
    with open(os.path.join(args.out, "expected", "meta.json"), "w") as handle:
        json.dump(meta, handle, indent=1)
    print("wrote %d correlator frames to %s (%.0f s), counters %s" % (len(frames), args.out, time.time() - start,
                                                                    counters))
    return 0


if __name__ == "__main__":
    sys.exit(main())
