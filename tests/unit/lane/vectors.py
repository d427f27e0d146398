# Gridder unit vectors from the model
import numpy as np

from common import Writer, arguments, pack
from model import grid, ingest
from model.cases import Case
from model.ingest import BANDS, CHANNELS

REGION_BASE = (0, 10240)
RECORDS_PER_BLOCK = 255


def bins_of(u, v):
    row = ingest.centre(16384 + np.asarray(v))
    membership = np.zeros((len(u), BANDS), dtype=bool)
    index = np.arange(len(u))
    membership[index, ingest.band_of_row(row - 5)] = True
    membership[index, ingest.band_of_row(row + 3)] = True
    return membership


def records(u, v, re, im):
    u, v = np.asarray(u, dtype=np.int64), np.asarray(v, dtype=np.int64)
    return dict(u=u, v=v, re=np.asarray(re, dtype=np.int64), im=np.asarray(im, dtype=np.int64), bins=bins_of(u, v))


def directed(rng):
    """Channels that aim at one behaviour each, keyed by channel."""
    channels = {}

    # diagonal chains four cells apart, so the last cell of one record in a lane is the first of the next
    step = np.tile(np.arange(4), 10)
    count = step.size
    channels[9] = ("forwarding, chained records four cells apart", 3,
                   records((5 + 4 * step) * 128 + 19, (-10 + 4 * step) * 128 + 33,
                           rng.integers(-20000, 20000, count), rng.integers(-20000, 20000, count)))

    # a full-scale pile on the centre saturates the 24-bit accumulators
    # a negative tail after saturation shows that the terms are added in bin order
    sign = np.where(np.arange(200) < 150, 1, -1)
    channels[22] = ("saturation at the centre with s_c = 0, then a negative tail", 0,
                    records(np.zeros(200), np.full(200, 3), 32767 * sign, -32767 * sign))

    # the band peak sits far from the band's first row, with faint records next to that row
    faint = 30
    u = np.concatenate([rng.integers(-40 * 128, 40 * 128, faint), [12 * 128 + 5]])
    v = np.concatenate([np.full(faint, (18 - 128) * 128 + 40), [(43 - 128) * 128 - 20]])
    re = np.concatenate([rng.integers(-300, 300, faint), [32767]])
    im = np.concatenate([rng.integers(-300, 300, faint), [-32767]])
    channels[28] = ("band peak away from the first row of band 0", 0, records(u, v, re, im))

    # half-cell u and v, whose conjugate footprints reach the far side of the mirror bin
    # a shift above 7 needs the fourth bit of s_c on its way through the scheduler
    half = np.array([64, -64, 128 * 17 + 64, -128 * 20 - 64, 128 * 96 + 64, -128 * 97 + 64])
    u, v = np.meshgrid(half, half)
    count = u.size
    channels[30] = ("half-cell u and v, s_c = 10", 10, records(u.ravel(), v.ravel(), rng.integers(-30000, 30000, count),
                                                    rng.integers(-30000, 30000, count)))
    return channels


def main():
    args = arguments("Gridder unit vectors")
    rng = np.random.default_rng(17)
    case = Case("mixed_points", antennas=16 if not args.long else 48)
    samples = case.samples()
    result = ingest.process(case.calibration, case.p, case.q, samples)
    table = case.kernel

    channels = {channel: ("mixed_points sky channel %d" % channel, int(case.calibration.shift[channel]),
                          ingest.records_of_channel(result, channel)) for channel in (0, 17, 31)}
    channels.update(directed(rng))

    # lay the bins out in blocks as the ingest does, once per region
    memory = {}
    directory = np.zeros((2, CHANNELS, BANDS, 2), dtype=np.int64)
    for region in (0, 1):
        block = REGION_BASE[region] + 1
        for channel, (_, _, record) in sorted(channels.items()):
            for band in range(BANDS):
                members = np.nonzero(record["bins"][:, band])[0]
                if members.size == 0:
                    continue
                directory[region, channel, band] = (len(members), block)
                for position, index in enumerate(members):
                    if position and position % RECORDS_PER_BLOCK == 0:
                        memory[(block << 9) + 510] = block + 1
                        memory[(block << 9) + 511] = 0
                        block += 1
                    word = (block << 9) + 2 * (position % RECORDS_PER_BLOCK)
                    memory[word] = pack(record["v"][index], record["u"][index], 16)
                    memory[word + 1] = pack(record["im"][index], record["re"][index], 16)
                memory[(block << 9) + 510] = 0
                memory[(block << 9) + 511] = 0
                block += 1

    setup = Writer(args.out + "/lane_setup.hex")
    setup.put(len(table))
    for value in table:
        setup.put(int(value) & 0x3FFFF)
    for channel in range(CHANNELS):
        setup.put(channels[channel][1] if channel in channels else 0)
    for region in (0, 1):
        for channel in range(CHANNELS):
            for band in range(BANDS):
                count, head = directory[region, channel, band]
                setup.put((int(count) << 15) | int(head))
    setup.put(len(memory))
    for address in sorted(memory):
        setup.put(address, memory[address])

    # pushes before the forwarding band, in scheduler order
    pushes_before = 0
    for channel in sorted(channels):
        state = grid.grid_channel(channels[channel][2], table, channels[channel][1])
        for band in range(BANDS):
            if channel == 9 and band == 3:
                forwarding = (pushes_before, int(state["issued"][band].sum()))
            pushes_before += int(state["issued"][band].sum())
    setup.put(*forwarding)
    setup.close()
    print("lane vectors: forwarding band is pushes %d to %d of the dump" % (forwarding[0], sum(forwarding) - 1))

    # expected band stream of one dump; both dumps must give the same stream
    expected = Writer(args.out + "/lane_out.hex")
    beats = 0
    for channel in range(CHANNELS):
        if channel in channels:
            name, shift, record = channels[channel]
            state = grid.grid_channel(record, table, shift)
            exponents, outbox_re, outbox_im, peaks = grid.band_scan(state)
            touched, saturated = state["touched"], state["grid_sat"]
            peak_rows = [int(grid.band_rows(b)[np.argmax(np.maximum(np.abs(state["re"][grid.band_rows(b)]),
                                                                     np.abs(state["im"][grid.band_rows(b)])).max(axis=1))])
                         for b in range(BANDS)]
            print("lane vectors: channel %d (%s), %d records, s_c %d, band exponents %s, grid_sat %d"
                  % (channel, name, len(record["u"]), shift, exponents.tolist(), saturated))
            if channel == 28:
                print("lane vectors: channel 28 band 0 peak %d in row %d, band starts at row 16"
                      % (peaks[0], peak_rows[0]))
        else:
            exponents = np.zeros(BANDS, dtype=np.int64)
            touched = np.zeros(256, dtype=bool)
            saturated = False
        for band in range(BANDS):
            mask = grid.touched_mask(touched, band) if channel in channels else 0
            expected.put(0, channel, band, int(exponents[band]), mask, int(saturated and band == 7))
            for row in grid.band_rows(band):
                if not touched[row]:
                    continue
                expected.put(1, row)
                for column in range(256):
                    value = pack(outbox_im[row, column], outbox_re[row, column], 18)
                    if args.corrupt and channel == 17 and row == 100 and column == 128:
                        value ^= 1 << 20
                        open(args.out + "/corrupted.txt", "w").write("channel 17 band %d row 100 col 128:" % band)
                    expected.put(value)
                    beats += 1
    expected.put(2)
    expected.close()
    print("lane vectors: %d cells on the band stream per dump" % beats)


if __name__ == "__main__":
    main()
