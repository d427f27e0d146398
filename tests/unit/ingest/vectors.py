# Ingest unit vectors from the model
import numpy as np

from common import Writer, arguments, pack, word
from model import ingest, registers
from model.ingest import BANDS, CHANNELS, Calibration
from model.packet import baseline_pairs

ANTENNAS = 12

# stimulus operations
SAMPLE, WRITE, COMMIT, WAIT_APPLIED, IDLE, START_THEN_BANK = 0, 1, 2, 3, 4, 5
STATUS_OK, STATUS_BUSY = 0, 1


def calibration_set(rng, half_cell):
    """Random set that reaches every flag rule and the saturating paths."""
    gains = np.zeros((ANTENNAS, 2, 2), dtype=np.int64)
    gains[:] = rng.integers(-131071, 131072, gains.shape)
    near_unity = rng.random(ANTENNAS) < 0.5
    gains[near_unity, :, 0] = rng.integers(30000, 36000, (near_unity.sum(), 2))
    gains[near_unity, :, 1] = rng.integers(-3000, 3000, (near_unity.sum(), 2))

    # half-metre positions give half-cell u and v at whole and half cells per metre
    positions = rng.integers(-30 * 256, 30 * 256, (ANTENNAS, 2))
    if half_cell:
        positions[:ANTENNAS // 2] = (positions[:ANTENNAS // 2] // 128) * 128
    positions[ANTENNAS - 1] = (90 * 256, -60 * 256)
    scale = ingest.channel_scale(np.linspace(50e6, 350e6, CHANNELS))
    scale[:5] = np.array([0.5, 1.0, 1.5, 2.0, 2.5]) * 32768
    shift = rng.integers(0, 16, CHANNELS)
    antenna_mask = np.zeros(256, dtype=bool)
    antenna_mask[rng.integers(0, ANTENNAS - 1)] = True
    channel_mask = np.zeros(CHANNELS, dtype=bool)
    channel_mask[rng.integers(0, CHANNELS, 2)] = True
    return Calibration(gains=gains, positions=positions, scale=scale, shift=shift,
                       antenna_mask=antenna_mask, channel_mask=channel_mask)


def table_writes(calibration):
    return [(address, data) for address, data in registers.setup_writes(calibration, ANTENNAS, [], [])
            if 0x010000 <= address < 0x020000]


def samples_of_dump(rng, baselines):
    samples = rng.integers(-32767, 32768, (baselines, CHANNELS, 4))
    loud = rng.random((baselines, CHANNELS)) < 0.1
    samples[loud] = rng.choice([-32767, 32767], (loud.sum(), 4))
    marker = rng.random((baselines, CHANNELS)) < 0.03
    samples[marker, rng.integers(0, 4, marker.sum())] = ingest.INVALID
    return samples


def sample_word(p, q, channel, parts):
    data = (int(p) << 79) | (int(q) << 70) | (channel << 65)
    for index, part in enumerate(parts):
        data |= word(part, 16) << (48 - 16 * index)
    return data


def main():
    global ANTENNAS
    args = arguments("Ingest unit vectors")
    if args.long:
        ANTENNAS = 40
    rng = np.random.default_rng(5)
    p, q = baseline_pairs(ANTENNAS)
    baselines = len(p)

    # four sets: A, B, B with one more masked antenna, and C
    set_a = calibration_set(rng, True)
    set_b = calibration_set(rng, True)
    set_b_masked = Calibration(**{name: getattr(set_b, name).copy() for name in
                                  ("gains", "positions", "scale", "shift", "antenna_mask", "channel_mask")})
    extra = next(a for a in range(ANTENNAS - 1) if not set_b.antenna_mask[a])
    set_b_masked.antenna_mask[extra] = True
    set_c = calibration_set(rng, False)

    stimulus = Writer(args.out + "/ingest_in.hex")
    expected = Writer(args.out + "/ingest_out.hex")
    plan = []

    def dump(seq, bank, calibration, mid_dump=None, after_start=None, note="", bank_follows=False):
        samples = samples_of_dump(rng, baselines)
        result = ingest.process(calibration, p, q, samples)
        plan.append(("dump %d on bank %d%s" % (seq, bank, note), calibration, result))
        start = (bank << 80) | ((125_000_000 * seq) << 32) | seq
        if bank_follows:
            stimulus.put(START_THEN_BANK, start)
        else:
            stimulus.put(SAMPLE, 1, start)
        if after_start:
            after_start()
        for baseline in range(baselines):
            if mid_dump and baseline == baselines // 2:
                mid_dump()
            for channel in range(CHANNELS):
                stimulus.put(SAMPLE, 0, sample_word(p[baseline], q[baseline], channel, samples[baseline, channel]))
        stimulus.put(SAMPLE, 2, seq)
        stimulus.put(IDLE, 200)
        return result

    def load(calibration, status=STATUS_OK):
        for address, data in table_writes(calibration):
            stimulus.put(WRITE, address, word(data, 32), status)

    def single_mask_change():
        # one antenna mask word only, the rest must come from the copy of B
        for address, data in table_writes(set_b_masked):
            if 0x015200 <= address < 0x015280:
                stimulus.put(WRITE, address, word(data, 32), STATUS_OK)

    def refused_write():
        stimulus.put(WRITE, 0x010000, 12345, STATUS_BUSY)
        stimulus.put(WRITE, 0x015280, 0, STATUS_BUSY)

    def commit_mid_dump():
        stimulus.put(COMMIT)
        refused_write()

    # set A into bank 1, commit, refused until the first dump start swaps and copies
    load(set_a)
    stimulus.put(COMMIT)
    refused_write()
    dump(1, 1, set_a, after_start=lambda: (stimulus.put(WAIT_APPLIED), load(set_b)), mid_dump=commit_mid_dump)
    dump(2, 0, set_b, after_start=lambda: (stimulus.put(WAIT_APPLIED), single_mask_change(), stimulus.put(COMMIT)))
    dump(3, 1, set_b_masked, after_start=lambda: (stimulus.put(WAIT_APPLIED), load(set_c)))

    # commit in the cycle after a dump start item: the item names the old bank
    dump(4, 1, set_b_masked, after_start=lambda: stimulus.put(COMMIT),
         note=" (start item names bank 1, commit follows one cycle later)")
    dump(5, 0, set_c, after_start=lambda: (stimulus.put(WAIT_APPLIED), load(set_a)))

    # the bank input follows the start item one cycle after it is accepted, bit 80 names the bank
    dump(6, 1, set_a, after_start=lambda: stimulus.put(WAIT_APPLIED), bank_follows=True,
         note=" (bank input follows bit 80 one cycle after the start item)")
    stimulus.put(IDLE, 2000)
    stimulus.close()

    # expected bins per dump: counts, then the records of each bin in order
    total_records = two_bin = half_cell = flagged = 0
    for number, (name, calibration, result) in enumerate(plan):
        written = result["written"]
        expected.put(number + 1, int((~written).sum()))
        bins = [[] for _ in range(CHANNELS * BANDS)]
        for baseline in range(baselines):
            for channel in range(CHANNELS):
                if not written[baseline, channel]:
                    continue
                record = (pack(result["v"][baseline, channel], result["u"][baseline, channel], 16),
                          pack(result["im"][baseline, channel], result["re"][baseline, channel], 16))
                low, high = int(result["bin_low"][baseline, channel]), int(result["bin_high"][baseline, channel])
                bins[channel * BANDS + low].append(record)
                if high != low:
                    bins[channel * BANDS + high].append(record)
                    two_bin += 1
                total_records += 1
                half_cell += int((result["u"][baseline, channel] & 127) == 64
                                 or (result["v"][baseline, channel] & 127) == 64)
        flagged += int((~written).sum())
        for index, records in enumerate(bins):
            expected.put(len(records))
            for first, second in records:
                if args.corrupt and number == 1 and index == 7 * 8 + 3 and first == records[0][0]:
                    second ^= 1 << 16
                    open(args.out + "/corrupted.txt", "w").write("dump 2 channel 7 band 3 record 0:")
                expected.put(first, second)
        print("ingest vectors: %s, %d records, %d flagged (%d masked, %d invalid, %d off the grid)"
              % (name, written.sum(), (~written).sum(), result["masked"].sum(), result["invalid"].sum(),
                 (~result["in_range"]).sum()))
    expected.close()
    print("ingest vectors: %d records, %d in two bins, %d with half-cell u or v, %d flagged"
          % (total_records, two_bin, half_cell, flagged))


if __name__ == "__main__":
    main()
