# Ingest rate vectors, bins filling in step
import numpy as np

from common import Writer, arguments, pack, word
from model import ingest, registers
from model.ingest import BANDS, CHANNELS, Calibration
from model.packet import BASELINES_PER_PACKET, baseline_pairs

ANTENNAS = 136
ONE_BAND_ANTENNAS = 36
SPLIT_FIRST = 36
SPLIT_PAIRS = 32
SPLIT_BASELINES = 640
SPREAD_FIRST = 100
SPREAD_ANTENNAS = 36
HEADER_BYTES = 46
FCS_BYTES = 4

# stimulus operations
WRITE, COMMIT, FRAME, DUMP_END = 1, 2, 6, 7


def calibration(rng):
    """Unity gains and one scale for every channel, so the 32 records of a baseline share their rows."""
    gains = np.zeros((ANTENNAS, 2, 2), dtype=np.int64)
    gains[:, :, 0] = 32768
    positions = np.zeros((ANTENNAS, 2), dtype=np.int64)

    # Place the one-band antennas within 10 m in y, so every record lands in rows 118 to 138 of band 3
    positions[:ONE_BAND_ANTENNAS, 0] = rng.integers(0, 120 * 256, ONE_BAND_ANTENNAS)
    positions[:ONE_BAND_ANTENNAS, 1] = rng.integers(0, 10 * 256, ONE_BAND_ANTENNAS)

    # Put each split pair 16 m apart in y, so r0 is 144 and the window spans bands 3 and 4
    first = np.arange(SPLIT_FIRST, SPLIT_FIRST + 2 * SPLIT_PAIRS, 2)
    positions[first, 0] = rng.integers(0, 120 * 256, SPLIT_PAIRS)
    positions[first + 1, 0] = rng.integers(0, 120 * 256, SPLIT_PAIRS)
    positions[first, 1] = 20 * 256
    positions[first + 1, 1] = 4 * 256

    # Spread the last antennas over 120 m in y, so records reach every band and leave a partial burst
    # in every bin
    spread = np.arange(SPREAD_FIRST, SPREAD_FIRST + SPREAD_ANTENNAS)
    positions[spread, 0] = rng.integers(0, 120 * 256, SPREAD_ANTENNAS)
    positions[spread, 1] = rng.integers(0, 120 * 256, SPREAD_ANTENNAS)
    return Calibration(gains=gains, positions=positions, scale=np.full(CHANNELS, 32768, dtype=np.int64),
                       shift=np.zeros(CHANNELS, dtype=np.int64), antenna_mask=np.zeros(256, dtype=bool),
                       channel_mask=np.zeros(CHANNELS, dtype=bool))


def sample_word(p, q, channel, parts):
    data = (int(p) << 79) | (int(q) << 70) | (channel << 65)
    for index, part in enumerate(parts):
        data |= word(part, 16) << (48 - 16 * index)
    return data


def main():
    args = arguments("Ingest rate vectors")
    rng = np.random.default_rng(11)
    tables = calibration(rng)
    stimulus = Writer(args.out + "/rate_in.hex")
    expected = Writer(args.out + "/rate_out.hex")

    # Load the tables into bank 1 and commit, the first dump start names bank 1
    for address, data in registers.setup_writes(tables, ANTENNAS, [], []):
        if 0x010000 <= address < 0x020000:
            stimulus.put(WRITE, address, word(data, 32))
    stimulus.put(COMMIT)

    one_band = baseline_pairs(ONE_BAND_ANTENNAS)
    pairs = np.arange(SPLIT_FIRST, SPLIT_FIRST + 2 * SPLIT_PAIRS, 2)
    split = (np.resize(pairs, SPLIT_BASELINES), np.resize(pairs + 1, SPLIT_BASELINES))
    spread = tuple(side + SPREAD_FIRST for side in baseline_pairs(SPREAD_ANTENNAS))
    plan = [("one band", one_band, 1), ("every band", spread, 0), ("two bands", split, 2)]

    for number, (name, (p, q), wanted) in enumerate(plan):
        seq = number + 1
        baselines = len(p)
        samples = rng.integers(-32767, 32768, (baselines, CHANNELS, 4))
        result = ingest.process(tables, p, q, samples)
        written = result["written"]
        copies = 1 + (result["bin_low"] != result["bin_high"])
        if not written.all():
            raise SystemExit("rate vectors: %d records of dump %d are flagged" % ((~written).sum(), seq))
        if wanted and not (copies == wanted).all():
            raise SystemExit("rate vectors: dump %d has records in %s bins" % (seq, sorted(set(copies.ravel()))))

        # Write each packet as its frame length and the byte offsets at which its beats complete
        start = (1 << 80) | ((125_000_000 * seq) << 32) | seq
        packets = (baselines + BASELINES_PER_PACKET - 1) // BASELINES_PER_PACKET
        for index in range(packets):
            first = index * BASELINES_PER_PACKET
            count = min(BASELINES_PER_PACKET, baselines - first)
            length = HEADER_BYTES + 256 * count + FCS_BYTES
            beats = [(HEADER_BYTES - 1, 1, start)] if index == 0 else []
            for baseline in range(first, first + count):
                for channel in range(CHANNELS):
                    offset = HEADER_BYTES + 8 * ((baseline - first) * CHANNELS + channel) + 7
                    beats.append((offset, 0, sample_word(p[baseline], q[baseline], channel,
                                                         samples[baseline, channel])))
            if index == packets - 1:
                beats.append((length - 1, 2, seq))
            stimulus.put(FRAME, length, len(beats))
            for offset, kind, data in beats:
                stimulus.put(offset, kind, data)
        stimulus.put(DUMP_END, seq)

        # Expect every record once, in stream order, in each of its bins
        bins = [[] for _ in range(CHANNELS * BANDS)]
        for baseline in range(baselines):
            for channel in range(CHANNELS):
                record = (pack(result["v"][baseline, channel], result["u"][baseline, channel], 16),
                          pack(result["im"][baseline, channel], result["re"][baseline, channel], 16))
                low, high = int(result["bin_low"][baseline, channel]), int(result["bin_high"][baseline, channel])
                bins[channel * BANDS + low].append(record)
                if high != low:
                    bins[channel * BANDS + high].append(record)
        bursts = sum(64 * (len(records) // 255) + (len(records) % 255 + 3) // 4 for records in bins)
        expected.put(seq, bursts)
        for index, records in enumerate(bins):
            expected.put(len(records))
            for number_in_bin, (first_word, second_word) in enumerate(records):
                if args.corrupt and seq == 3 and index == 5 * 8 + 4 and number_in_bin == 300:
                    second_word ^= 1 << 3
                    open(args.out + "/corrupted.txt", "w").write("dump 3 channel 5 band 4 record 300:")
                expected.put(first_word, second_word)
        used = sorted(set(index % BANDS for index, records in enumerate(bins) if records))
        full = sum(1 for records in bins if records)
        print("rate vectors: dump %d, %s, %d baselines in %d packets, %d records, %d copies, bands %s, %d bins"
              % (seq, name, baselines, packets, written.sum(), copies.sum(), used, full))
    stimulus.close()
    expected.close()


if __name__ == "__main__":
    main()
