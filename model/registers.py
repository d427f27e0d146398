# Register writes that load the tables and start imaging
import numpy as np

from . import packet

ID = 0x000000
CONTROL = 0x000004
STATUS = 0x000008
ANTENNA_COUNT = 0x00000C
CORR_HEADROOM = 0x000010
RESET = 0x000014
FLASH_ERASE = 0x000018
GRID_LIMIT_US = 0x00001C
DUMPS_RECEIVED = 0x000020
DUMPS_IMAGED = 0x000024
DUMPS_DROPPED = 0x000028
DUPLICATES = 0x00002C
FCS_ERRORS = 0x000030
PACKETS_DROPPED = 0x000034
PACKETS = 0x000038
IMAGES_SENT = 0x00003C
PPS_SECONDS = 0x000040
PPS_CYCLES = 0x000044
CYCLES = 0x000048
MDIO = 0x000050
REQUESTS_DROPPED = 0x000054
PHY_RESET = 0x000058
GAINS = 0x010000
POSITIONS = 0x014000
SCALE = 0x015000
SHIFT = 0x015100
ANTENNA_MASK = 0x015200
CHANNEL_MASK = 0x015280
KERNEL = 0x020000
CORRECTION = 0x021000
FLASH_WINDOW = 0x100000

RUN = 1 << 0
COMMIT = 1 << 1

ANTENNAS_MAX = packet.ANTENNAS_MAX
MASK_WORDS = (ANTENNAS_MAX + 31) // 32


def mask_words(antenna_mask, antennas):
    """Antenna mask words, eight while the station has at most 256 antennas and nine above."""
    words = 8 if antennas <= 256 else MASK_WORDS
    mask = np.zeros(32 * words, dtype=bool)
    flagged = np.asarray(antenna_mask, dtype=bool)[:32 * words]
    mask[:len(flagged)] = flagged
    return [int(sum(1 << bit for bit in range(32) if mask[32 * word + bit])) for word in range(words)]


def setup_writes(calibration, antennas, kernel, correction):
    writes = [(ANTENNA_COUNT, antennas), (CORR_HEADROOM, calibration.headroom)]
    writes += [(KERNEL + 4 * i, int(value)) for i, value in enumerate(kernel)]
    writes += [(CORRECTION + 4 * i, int(value)) for i, value in enumerate(correction)]

    # calibration set, written to the inactive bank
    for antenna in range(antennas):
        for pol in range(2):
            for part in range(2):
                writes.append((GAINS + 4 * (antenna * 4 + pol * 2 + part), int(calibration.gains[antenna, pol, part])))
        for axis in range(2):
            writes.append((POSITIONS + 4 * (antenna * 2 + axis), int(calibration.positions[antenna, axis])))
    writes += [(SCALE + 4 * c, int(value)) for c, value in enumerate(calibration.scale)]
    writes += [(SHIFT + 4 * c, int(value)) for c, value in enumerate(calibration.shift)]
    writes += [(ANTENNA_MASK + 4 * word, value)
               for word, value in enumerate(mask_words(calibration.antenna_mask, antennas))]
    writes.append((CHANNEL_MASK, int(sum(1 << c for c in range(32) if calibration.channel_mask[c]))))
    return writes


def gain_writes(calibration, antennas):
    return [(GAINS + 4 * (antenna * 4 + pol * 2 + part), int(calibration.gains[antenna, pol, part]))
            for antenna in range(antennas) for pol in range(2) for part in range(2)]


def calibration_frames(calibration, antennas, first_tag=0):
    """Gain writes of a second calibration set, without the commit."""
    writes = gain_writes(calibration, antennas)
    return [packet.register_request(first_tag + index, [(True, address, data) for address, data in writes[start:start + 64]])
            for index, start in enumerate(range(0, len(writes), 64))]


def setup_frames(calibration, antennas, kernel, correction):
    writes = setup_writes(calibration, antennas, kernel, correction)
    frames = []
    for start in range(0, len(writes), 64):
        operations = [(True, address, data) for address, data in writes[start:start + 64]]
        frames.append(packet.register_request(len(frames), operations))

    # commit the set, then start imaging in a separate request
    frames.append(packet.register_request(len(frames), [(True, CONTROL, COMMIT)]))
    frames.append(packet.register_request(len(frames), [(True, CONTROL, RUN)]))
    return frames


def bank_frames(calibration, antennas, first_tag=0):
    """Writes of every double-banked table, without the commit."""
    writes = [(address, data) for address, data in setup_writes(calibration, antennas, [], [])
              if GAINS <= address < KERNEL]
    return [packet.register_request(first_tag + index, [(True, address, data) for address, data in writes[start:start + 64]])
            for index, start in enumerate(range(0, len(writes), 64))]
