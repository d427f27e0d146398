# Single gridder lane vectors from the model arithmetic
import numpy as np

from common import Writer, arguments, word
from model import grid
from model.fixed import round_shift
from model.ingest import centre
from model.kernel import load_kernel

LANE = 6
LANE_X, LANE_Y = LANE % 4, LANE // 4
LIMIT = (1 << 23) - 1


class Lane:
    """One lane's cells of one band half, accumulated in push order with saturation."""

    def __init__(self, table, stimulus):
        self.table = table
        self.stimulus = stimulus
        self.cells = {}
        self.touched = 0
        self.saturated = False

    def start(self, half, band, shift):
        self.half, self.band, self.shift = half, band, shift
        self.cells = {}
        self.touched = 0
        self.saturated = False
        self.stimulus.put(0, half, shift)

    def push(self, column_q7, row_q7, re, im):
        c0, r0 = int(centre(column_q7)), int(centre(row_q7))
        fu, fv = column_q7 - (c0 << 7) + 64, row_q7 - (r0 << 7) + 64
        rho = (r0 - 16 - 32 * self.band) % 256
        self.stimulus.put(1, c0, rho, fu, fv, word(re, 16), word(im, 16))
        k = 10 + self.shift
        for row_tap in range(7):
            y = r0 + row_tap - 3
            local = (y - 16 - 32 * self.band) % 256
            if local >= 32 or y % 4 != LANE_Y:
                continue
            self.touched |= 1 << (local >> 2)
            kv = self.table[row_tap * 128 + fv]
            for column_tap in range(7):
                x = c0 + column_tap - 3
                if x % 4 != LANE_X:
                    continue
                w = int(grid.weight(np.array([[self.table[column_tap * 128 + fu]]]), np.array([[kv]]))[0, 0, 0])
                address = ((local >> 2) << 6) | (x >> 2)
                old = self.cells.get(address, (0, 0))
                new = []
                for part, value in enumerate((re, im)):
                    total = old[part] + int(round_shift(value * w, k))
                    if abs(total) > LIMIT:
                        self.saturated = True
                        total = max(-LIMIT, min(LIMIT, total))
                    new.append(total)
                self.cells[address] = tuple(new)

    def finish(self, exponent, corrupt=False, cycle_limit=0):
        peak = max([max(abs(a), abs(b)) for a, b in self.cells.values()] + [0])
        if exponent is None:
            exponent = 0
            while peak >= 1 << (16 + exponent):
                exponent += 1
        self.stimulus.put(2, cycle_limit)
        self.stimulus.put(3, self.half, peak, self.touched, int(self.saturated))
        self.stimulus.put(4, self.half, exponent, self.band)
        for address in range(512):
            re, im = self.cells.get(address, (0, 0))
            value = (word(grid.sat(round_shift(im, exponent), 18), 18) << 18) | word(grid.sat(round_shift(re, exponent), 18), 18)
            if corrupt and address == 300:
                value ^= 1 << 3
            self.stimulus.put(value)
        return peak, exponent


def main():
    args = arguments("Single lane vectors")
    rng = np.random.default_rng(41)
    table = load_kernel()
    kernel_file = Writer(args.out + "/kernel.hex")
    for value in table:
        kernel_file.put(word(value, 18))
    kernel_file.close()
    stimulus = Writer(args.out + "/single_in.hex")
    lane = Lane(table, stimulus)
    report = []

    # random direct and conjugate records over band 3 in half 0
    lane.start(0, 3, 2)
    for _ in range(60):
        column = 16384 + int(rng.integers(-100 * 128, 100 * 128))
        row = 16384 + int(rng.integers(-20 * 128, 8 * 128))
        re, im = (int(v) for v in rng.integers(-32767, 32768, 2))
        if rng.random() < 0.5:
            column, row, im = 32768 - column, 32768 - row, -im
        lane.push(column, row, re, im)
    report.append(("random records in band 3, half 0", lane.finish(None, corrupt=args.corrupt)))

    # one cell of this lane per record, forty records on consecutive cycles, in half 1
    lane.start(1, 4, 0)
    cell_column = 16384 + (2 - 128 + 60) * 128 + 10
    cell_row = 16384 + (1 - 128 + 148) * 128 - 7
    for _ in range(40):
        re, im = (int(v) for v in rng.integers(-32767, 32768, 2))
        lane.push(cell_column, cell_row, re, im)
    report.append(("40 consecutive updates of one cell, band 4, half 1", lane.finish(None, cycle_limit=40 + 24)))

    # saturation then a negative tail, in half 0 again, which the first move must have cleared
    lane.start(0, 5, 0)
    for index in range(120):
        sign = 1 if index < 90 else -1
        lane.push(16384 + 6 * 128 + 3, 16384 + (181 - 128) * 128 + 20, 32767 * sign, -32767 * sign)
    report.append(("saturating pile with a negative tail, band 5, half 0", lane.finish(None)))

    # large product shifts, which need the fourth bit of s_c
    lane.start(1, 2, 11)
    for _ in range(60):
        column = 16384 + int(rng.integers(-100 * 128, 100 * 128))
        row = 16384 + int(rng.integers(-46 * 128, -19 * 128))
        re, im = (int(v) for v in rng.integers(-32767, 32768, 2))
        lane.push(column, row, re, im)
    report.append(("random records with s_c = 11, band 2, half 1", lane.finish(None)))
    lane.start(0, 6, 15)
    for _ in range(200):
        lane.push(16384 + 9 * 128 - 30, 16384 + (222 - 128) * 128 + 50, 32767, -32767)
    report.append(("full-scale pile with s_c = 15, band 6, half 0", lane.finish(None)))
    if args.corrupt:
        open(args.out + "/corrupted.txt", "w").write("single lane band 3 outbox word 300:")
    stimulus.put(5)
    stimulus.close()
    for name, (peak, exponent) in report:
        print("single lane %d vectors: %s, peak %d, exponent %d" % (LANE, name, peak, exponent))


if __name__ == "__main__":
    main()
