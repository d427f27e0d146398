# Bit-exact reference of fft256

import math

FULL = (1 << 17) - 1


def twiddle(exponent):
    angle = 2.0 * math.pi * exponent / 256.0
    return (math.floor(65536.0 * math.cos(angle) + 0.5),
            math.floor(-65536.0 * math.sin(angle) + 0.5))


def saturate(value, flags):
    if value > FULL:
        flags[0] = True
        return FULL
    if value < -FULL:
        flags[0] = True
        return -FULL
    return value


def scale(value, shift, flags):
    if shift:
        value = (value + 1) >> 1
    return saturate(value, flags)


def bit_reverse(value, bits=8):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def fft_ref(samples, shifts):
    """Run one 256-point transform.

    samples: 256 (re, im) integer pairs in natural order, each part in
    [-131071, 131071]. shifts: 8-bit integer, bit i-1 set when stage i
    rounds and halves its output. Returns the 256 outputs in bit-reversed
    order (entry i holds bin bit_reverse(i)) and the saturation flag.
    """
    data = [tuple(pair) for pair in samples]
    flags = [False]
    for pair in range(4):
        span = 256 >> (2 * pair)
        half = span // 2
        quarter = span // 4
        shift_first = (shifts >> (2 * pair)) & 1
        shift_second = (shifts >> (2 * pair + 1)) & 1
        for base in range(0, 256, span):
            # butterfly with span/2
            for n in range(half):
                a = data[base + n]
                b = data[base + n + half]
                data[base + n] = (scale(a[0] + b[0], shift_first, flags),
                                  scale(a[1] + b[1], shift_first, flags))
                data[base + n + half] = (scale(a[0] - b[0], shift_first, flags),
                                         scale(a[1] - b[1], shift_first, flags))

            # butterfly with span/4, -j on the last quarter
            for upper in (0, 1):
                for n in range(quarter):
                    top = base + upper * half + n
                    a = data[top]
                    b = data[top + quarter]
                    if upper:
                        b = (b[1], -b[0])
                    data[top] = (scale(a[0] + b[0], shift_second, flags),
                                 scale(a[1] + b[1], shift_second, flags))
                    data[top + quarter] = (scale(a[0] - b[0], shift_second, flags),
                                           scale(a[1] - b[1], shift_second, flags))

            # twiddle W_256^(4^pair * n3 * (k1 + 2 k2))
            if pair == 3:
                continue
            for position in range(span):
                quadrant = position // quarter
                n3 = position % quarter
                factor = (0, 2, 1, 3)[quadrant]
                wr, wi = twiddle((4 ** pair) * n3 * factor)
                xr, xi = data[base + position]
                re = (xr * wr - xi * wi + (1 << 15)) >> 16
                im = (xr * wi + xi * wr + (1 << 15)) >> 16
                data[base + position] = (saturate(re, flags), saturate(im, flags))
    return data, flags[0]


def saturate_to(value, bits, flags=None):
    limit = (1 << (bits - 1)) - 1
    clamped = max(-limit, min(limit, value))
    if flags is not None and clamped != value:
        flags[0] = True
    return clamped


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def bit_length(value):
    return value.bit_length()


def channel_ref(rows, band_exponents, correction, headroom, stored=None):
    """Run the row pass, the column pass and the correction of one channel.

    rows: dict from grid row y to 256 (re, im) outbox cells of a touched row.
    band_exponents: e_b of the eight bands. correction: 256 signed Q3.14
    values. Returns the image as image[p][q], the exponent without the
    product shift term, and the FFT saturation flag.
    """
    flags = [False]
    if stored is None:
        stored = {}
    row_exponent = {}
    row_max = {}

    # row pass
    for y, cells in sorted(rows.items()):
        out, sat = fft_ref(cells, 0xFF)
        flags[0] |= sat
        peak = max(max(abs(re), abs(im)) for re, im in out)
        shift = next(f for f in range(4) if peak < (1 << (15 + f)))
        values = [None] * 256
        for index, (re, im) in enumerate(out):
            # the row shift leaves a clamp of one at most, which does not count
            values[bit_reverse(index)] = (saturate_to(round_shift(re, shift), 16),
                                          saturate_to(round_shift(im, shift), 16))
        stored[y] = values
        band = ((y - 16) % 256) >> 5
        row_exponent[y] = band_exponents[band] + shift
        row_max[y] = max(abs(re) + abs(im) for re, im in values)

    # column schedule
    exponent = max(row_exponent.values()) if rows else 0
    bound = sum((row_max[y] << 1) >> (exponent - row_exponent[y]) for y in rows)
    stages = max(0, bit_length(bound) - 17)
    image_shift = max(0, bit_length(bound >> stages) + headroom - 15)
    shifts = (1 << stages) - 1

    # column pass
    image = [[0] * 256 for _ in range(256)]
    for k in range(256):
        column = []
        for y in range(256):
            if y in stored:
                re, im = stored[y][k]
                gap = exponent - row_exponent[y]
                column.append((round_shift(re << 1, gap), round_shift(im << 1, gap)))
            else:
                column.append((0, 0))
        out, sat = fft_ref(column, shifts)
        flags[0] |= sat
        p = k ^ 128
        for index, (re, _) in enumerate(out):
            q = bit_reverse(index) ^ 128
            t = saturate_to((re * correction[p] + (1 << 13)) >> 14, 18, flags)
            z = (t * correction[q] + (1 << 13)) >> 14
            # count a pixel clamp only beyond 2^15
            pixel = round_shift(z, image_shift)
            flags[0] |= abs(pixel) > (1 << 15)
            image[p][q] = saturate_to(pixel, 16)
    return image, exponent + 7 + stages + image_shift, flags[0]
