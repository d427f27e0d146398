# Correlator and host frames
import struct
import zlib

import numpy as np

CORR_ETHERTYPE = 0x88B5
HOST_ETHERTYPE = 0x88B6
MAGIC = 0xCA57
BASELINES_PER_PACKET = 5
CHANNELS = 32
ANTENNAS_MAX = 264
HEADER_VERSIONS = (1, 2)

CORRELATOR_MAC = bytes.fromhex("020000000001")
IMAGER_MAC = bytes.fromhex("020000000010")
HOST_MAC = bytes.fromhex("020000000020")

FRAME_IMAGE = 1
FRAME_REGISTER_REQUEST = 2
FRAME_REGISTER_RESPONSE = 3
FRAME_STATUS = 4


def baseline_pairs(antennas):
    p, q = np.triu_indices(antennas, k=1)
    return p.astype(np.int64), q.astype(np.int64)


def packets_per_dump(antennas):
    baselines = antennas * (antennas - 1) // 2
    return (baselines + BASELINES_PER_PACKET - 1) // BASELINES_PER_PACKET


def sample_beat(p, q, channel, parts):
    """Kind 0 beat of the sample stream: p in 87:79, q in 78:70, channel in 69:65, parts below."""
    data = (int(p) << 79) | (int(q) << 70) | (int(channel) << 65)
    for index, part in enumerate(parts):
        data |= (int(part) & 0xFFFF) << (48 - 16 * index)
    return data


def ethernet(dst, src, ethertype, payload):
    frame = dst + src + struct.pack(">H", ethertype) + payload
    if len(frame) < 60:
        frame += bytes(60 - len(frame))
    return frame + struct.pack("<I", zlib.crc32(frame) & 0xFFFFFFFF)


def check_fcs(frame):
    return struct.unpack("<I", frame[-4:])[0] == zlib.crc32(frame[:-4]) & 0xFFFFFFFF


def header_version(antennas, version=None):
    """Version 1 carries at most 256 antennas in one byte, version 2 carries 16 bits."""
    if version is None:
        return 1 if antennas <= 256 else 2
    if version not in HEADER_VERSIONS:
        raise ValueError("header version %r is not 1 or 2" % version)
    return version


def correlator_packet(seq, timestamp, index, count, first, antennas, samples, version=None):
    """samples: int16 array (baselines, 32 channels, 4) as XX re, XX im, YY re, YY im.

    A version 1 header keeps the antenna count modulo 256 in byte 23, so a forced version 1
    header of a 264-antenna dump says 8.
    """
    version = header_version(antennas, version)
    if version == 1:
        header = struct.pack(">HBBIQHHHBB8x", MAGIC, 1, 0, seq, timestamp, index, count,
                             first, samples.shape[0], antennas & 0xFF)
    else:
        header = struct.pack(">HBBIQHHHBxH6x", MAGIC, 2, 0, seq, timestamp, index, count,
                             first, samples.shape[0], antennas & 0xFFFF)
    payload = samples.astype(">i2").tobytes()
    return ethernet(IMAGER_MAC, CORRELATOR_MAC, CORR_ETHERTYPE, header + payload)


def dump_packets(seq, timestamp, antennas, samples, version=None):
    """Split a dump (all baselines, 32, 4) into its packets in index order."""
    count = packets_per_dump(antennas)
    packets = []
    for index in range(count):
        first = index * BASELINES_PER_PACKET
        chunk = samples[first:first + BASELINES_PER_PACKET]
        packets.append(correlator_packet(seq, timestamp, index, count, first, antennas, chunk, version))
    return packets


def parse_correlator(frame):
    """Return the header fields and the samples of a correlator frame, or None if it is not one."""
    if len(frame) < 14 + 32 + 4 or not check_fcs(frame):
        return None
    if struct.unpack(">H", frame[12:14])[0] != CORR_ETHERTYPE:
        return None
    magic, version, _, seq, timestamp, index, count, first, baselines, short_count, long_count = \
        struct.unpack(">HBBIQHHHBBH6x", frame[14:46])
    if magic != MAGIC or version not in HEADER_VERSIONS or not 1 <= baselines <= BASELINES_PER_PACKET:
        return None
    body = frame[46:46 + baselines * 256]
    if len(body) != baselines * 256:
        return None
    samples = np.frombuffer(body, dtype=">i2").astype(np.int64).reshape(baselines, CHANNELS, 4)

    # read the antenna count from the field of the packet's own version
    if version == 1:
        antennas = short_count if short_count else 256
    else:
        antennas = long_count
    return dict(seq=seq, timestamp=timestamp, index=index, count=count, first=first,
                antennas=antennas, version=version, samples=samples)


def host_header(kind, tag, seq=0, timestamp=0, byte16=0, exponent=0, flags=0):
    return struct.pack(">BBHIQBbH12x", kind, 1, tag, seq, timestamp, byte16, exponent, flags)


def register_request(tag, operations):
    """operations: list of (write, address, data)."""
    assert 1 <= len(operations) <= 64
    body = b"".join(struct.pack(">II", ((1 if write else 0) << 30) | (address & 0xFFFFFF),
                                data & 0xFFFFFFFF) for write, address, data in operations)
    return ethernet(IMAGER_MAC, HOST_MAC, HOST_ETHERTYPE,
                    host_header(FRAME_REGISTER_REQUEST, tag, byte16=len(operations)) + body)


def image_frames(seq, timestamp, channel, exponent, flags, image):
    """image: int16 (256 columns p, 256 rows q); frame f holds columns 2f and 2f+1."""
    frames = []
    for index in range(128):
        pixels = image[2 * index:2 * index + 2, :].astype(">i2").tobytes()
        header = host_header(FRAME_IMAGE, index, seq, timestamp, channel, exponent, flags)
        frames.append(ethernet(HOST_MAC, IMAGER_MAC, HOST_ETHERTYPE, header + pixels))
    return frames


def status_frame(seq, timestamp, reason):
    return ethernet(HOST_MAC, IMAGER_MAC, HOST_ETHERTYPE,
                    host_header(FRAME_STATUS, 0, seq, timestamp, reason))


def write_records(path, frames):
    with open(path, "wb") as handle:
        for frame in frames:
            handle.write(struct.pack("<I", len(frame)))
            handle.write(frame)


def read_records(path):
    frames = []
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset < len(data):
        length = struct.unpack("<I", data[offset:offset + 4])[0]
        frames.append(data[offset + 4:offset + 4 + length])
        offset += 4 + length
    return frames
