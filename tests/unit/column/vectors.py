# Row pass, column pass and correction vectors from the model
import numpy as np

from common import Writer, arguments, pack
from model import grid, image, ingest
from model.cases import Case
from model.ingest import BANDS, CHANNELS
from model.pipeline import image_channel

HEADROOM = 1


def from_sky(sky, channel, antennas):
    case = Case(sky, antennas=antennas)
    case.calibration.headroom = HEADROOM
    result = ingest.process(case.calibration, case.p, case.q, case.samples())
    item = image_channel(ingest.records_of_channel(result, channel), case.calibration, channel,
                         case.kernel, case.correction, keep=True)
    outbox_re, outbox_im = item["outbox"]
    return dict(name="%s sky" % sky, shift=int(case.calibration.shift[channel]), touched=item["touched"],
                exponents=item["band_exponents"], outbox_re=outbox_re, outbox_im=outbox_im,
                grid_sat=item["grid_sat"]), case.correction


def crafted(name, rng, bands):
    """Outbox filled directly, one entry per band: (exponent, rows, amplitude)."""
    touched = np.zeros(256, dtype=bool)
    exponents = np.zeros(BANDS, dtype=np.int64)
    outbox_re = np.zeros((256, 256), dtype=np.int64)
    outbox_im = np.zeros((256, 256), dtype=np.int64)
    for band, (exponent, rows, amplitude) in bands.items():
        exponents[band] = exponent
        for row in grid.band_rows(band)[rows]:
            touched[row] = True
            outbox_re[row] = rng.integers(-amplitude, amplitude + 1, 256)
            outbox_im[row] = rng.integers(-amplitude, amplitude + 1, 256)
    return dict(name=name, shift=0, touched=touched, exponents=exponents, outbox_re=outbox_re,
                outbox_im=outbox_im, grid_sat=False)


def finish(item, correction):
    stored_re, stored_im, row_exponent, row_max, row_sat = image.row_pass(
        item["outbox_re"], item["outbox_im"], item["touched"], item["exponents"])
    exponent, bound, stages, k_img = image.column_schedule(item["touched"], row_exponent, row_max, HEADROOM)
    real, column_sat = image.column_pass(stored_re, stored_im, item["touched"], row_exponent, exponent, stages)
    correct_sat = [False]
    pixels = image.correct(real, correction, k_img, correct_sat)
    item.update(stored_re=stored_re, stored_im=stored_im, column_exponent=exponent, bound=bound, stages=stages,
                k_img=k_img, pixels=pixels,
                exponent=image.image_exponent(item["shift"], exponent, stages, k_img),
                fft_sat=bool(row_sat or column_sat or correct_sat[0]))
    return item


def main():
    args = arguments("Column pass vectors")
    rng = np.random.default_rng(29)
    antennas = 16 if not args.long else 64
    channels = {}
    for channel, sky in ((0, "mixed_points"), (13, "zenith_bright"), (31, "mixed_points"), (24, "one_band")):
        channels[channel], correction = from_sky(sky, channel, antennas)
    channels[7] = crafted("full band 3 at e_b 2 and five rows of band 4 at e_b 0", rng,
                          {3: (2, slice(0, 32), 131071), 4: (0, slice(3, 8), 20000)})
    channels[20] = crafted("rows in bands 7 and 0 around the wrap, e_b 5 and 1", rng,
                           {7: (5, slice(28, 32), 60000), 0: (1, slice(0, 2), 90000)})
    for channel in range(CHANNELS):
        if channel not in channels:
            channels[channel] = dict(name="empty", shift=channel % 8, touched=np.zeros(256, dtype=bool),
                                     exponents=np.zeros(BANDS, dtype=np.int64),
                                     outbox_re=np.zeros((256, 256), dtype=np.int64),
                                     outbox_im=np.zeros((256, 256), dtype=np.int64), grid_sat=False)
        finish(channels[channel], correction)

    setup = Writer(args.out + "/column_setup.hex")
    setup.put(HEADROOM)
    for value in correction:
        setup.put(int(value) & 0x3FFFF)
    setup.close()

    # band stream: every band of every channel has a header, then its touched rows
    stream = Writer(args.out + "/column_stream.hex")
    for channel in range(CHANNELS):
        item = channels[channel]
        for band in range(BANDS):
            mask = grid.touched_mask(item["touched"], band)
            stream.put(1, channel, band, int(item["exponents"][band]), int(item["grid_sat"] and band == 7), 0, 0, mask)
            for row in grid.band_rows(band):
                if item["touched"][row]:
                    for column in range(256):
                        stream.put(0, channel, band, int(item["exponents"][band]), 0, row, column,
                                   pack(item["outbox_im"][row, column], item["outbox_re"][row, column], 18))
    stream.put(2, 0, 0, 0, 0, 0, 0, 0)
    stream.close()

    # expected row-pass words, image words and image fields per channel
    expected = Writer(args.out + "/column_out.hex")
    for channel in range(CHANNELS):
        item = channels[channel]
        groups = sum(1 << g for g in range(32) if item["touched"][8 * g:8 * g + 8].any())
        expected.put(channel, item["exponent"], item["exponent"] - (item["shift"] - 6), int(item["grid_sat"]),
                     int(item["fft_sat"]), groups)
        for g in range(32):
            if groups >> g & 1:
                for k in range(256):
                    for row in range(8 * g, 8 * g + 8):
                        expected.put(pack(item["stored_im"][row, k], item["stored_re"][row, k], 16))
        pixels = item["pixels"]
        for p in range(256):
            for q in range(0, 256, 2):
                value = pack(pixels[p, q + 1], pixels[p, q], 16)
                if args.corrupt and channel == 13 and p == 130 and q == 126:
                    value ^= 1
                    open(args.out + "/corrupted.txt", "w").write("channel 13 pixel p 130 q 126:")
                expected.put(value)
        if item["name"] != "empty":
            print("column vectors: channel %d (%s), %d rows, X %d, B %d, S %d, k_img %d, E %d, peak %d"
                  % (channel, item["name"], item["touched"].sum(), item["column_exponent"], item["bound"],
                     item["stages"], item["k_img"], item["exponent"], np.abs(pixels).max()))
    expected.close()
    print("column vectors: 32 channels, headroom %d" % HEADROOM)


if __name__ == "__main__":
    main()
