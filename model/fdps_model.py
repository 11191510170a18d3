import itertools

import numpy as np

# FORMATS
INPUT_WIDTH = 12
OUTPUT_WIDTH = 16
WEIGHT_WIDTH = 14
UNITY = 4096                    # 1.0 in twiddles and weights, 12 fraction bits
RADIX3_K = 14189                # sqrt(3)/2 with 14 fraction bits

# BLOCK
BLOCK_SYMBOLS = 192
NEW_SYMBOLS = 144
OVERLAP_SYMBOLS = 48
IFFT_POINTS = 256
TWIDDLE_POINTS = 768
KEPT_FIRST = 32
KEPT_LAST = 223
TABLE_BEATS = 128
OUTPUT_BEATS = 96


# INTEGER HELPERS

def rhe(value, shift):
    """Divide by 2**shift, rounding to nearest with ties to even."""
    value = np.asarray(value, dtype=np.int64)
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    round_up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + round_up


def sat(value, bits):
    return np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def times_j(x):
    return np.stack([-x[..., 1], x[..., 0]], axis=-1)


# TWIDDLES

def twiddle_table():
    angle = 2 * np.pi * np.arange(TWIDDLE_POINTS) / TWIDDLE_POINTS
    c = np.round(UNITY * np.cos(angle)).astype(np.int64)
    s = np.round(UNITY * np.sin(angle)).astype(np.int64)
    return c, s


COSINE, SINE = twiddle_table()


def twiddled(z, exponent, width):
    exponent = np.asarray(exponent) % TWIDDLE_POINTS
    c = COSINE[exponent]
    s = SINE[exponent]
    real = z[..., 0] * c + z[..., 1] * s
    imag = z[..., 1] * c - z[..., 0] * s
    return sat(rhe(np.stack([real, imag], axis=-1), 14), width)


# BUTTERFLIES

def radix4(x, inverse):
    x0, x1, x2, x3 = x
    rotated = times_j(x1 - x3)
    if not inverse:
        rotated = -rotated
    return [x0 + x1 + x2 + x3,
            (x0 - x2) + rotated,
            (x0 + x2) - (x1 + x3),
            (x0 - x2) - rotated]


def fft_position(d1, d2, d3, d4):
    return 48 * d1 + 12 * d2 + 3 * d3 + d4


def ifft_position(e1, e2, e3, e4):
    return 64 * e1 + 16 * e2 + 4 * e3 + e4


def pass_table(radices, position, digit, step):
    positions = []
    steps = []
    for digits in itertools.product(*[range(r) for r in radices]):
        if digits[digit] != 0:
            continue
        row = []
        for k in range(4):
            moved = list(digits)
            moved[digit] = k
            row.append(position(*moved))
        positions.append(row)
        steps.append(step(*digits))
    return np.array(positions), np.array(steps)


FFT_RADICES = (4, 4, 4, 3)
IFFT_RADICES = (4, 4, 4, 4)

RADIX4_PASSES = {
    'F1': pass_table(FFT_RADICES, fft_position, 0, lambda d1, d2, d3, d4: 4 * (12 * d2 + 3 * d3 + d4)),
    'F2': pass_table(FFT_RADICES, fft_position, 1, lambda d1, d2, d3, d4: 16 * (3 * d3 + d4)),
    'F3': pass_table(FFT_RADICES, fft_position, 2, lambda d1, d2, d3, d4: 64 * d4),
    'I2': pass_table(IFFT_RADICES, ifft_position, 1, lambda e1, e2, e3, e4: -12 * (4 * e3 + e4)),
    'I3': pass_table(IFFT_RADICES, ifft_position, 2, lambda e1, e2, e3, e4: -48 * e4),
    'I4': pass_table(IFFT_RADICES, ifft_position, 3, lambda e1, e2, e3, e4: 0),
}


def radix4_pass(data, name, width):
    positions, steps = RADIX4_PASSES[name]
    inverse = name.startswith('I')
    result = data.copy()
    inputs = [data[positions[:, k]] for k in range(4)]
    for k, z in enumerate(radix4(inputs, inverse)):
        result[positions[:, k]] = twiddled(z, k * steps, width)
    return result


# PASS X

GROUPS = np.arange(64)
GROUP_BASE = fft_position(GROUPS % 4, (GROUPS // 4) % 4, GROUPS // 16, 0)


def weighted(bin_value, weight, width):
    return sat(rhe(bin_value * weight[:, None], 12), width)


def pass_x(data, weights, width):
    a0 = data[GROUP_BASE]
    a1 = data[GROUP_BASE + 1]
    a2 = data[GROUP_BASE + 2]

    # radix-3 step
    p = a1 + a2
    q = a1 - a2
    bin0 = sat(rhe(16384 * (a0 + p), 16), width)
    middle = 16384 * a0 - 8192 * p
    rotated = RADIX3_K * np.stack([q[:, 1], -q[:, 0]], axis=-1)
    bin64 = sat(rhe(middle + rotated, 16), width)
    bin128 = sat(rhe(middle - rotated, 16), width)

    # extension and weights
    x = [weighted(bin0, weights[GROUPS], width),
         weighted(bin64, weights[GROUPS + 64], width),
         weighted(bin64, weights[GROUPS + 128], width),
         weighted(bin128, weights[GROUPS + 192], width)]

    # first inverse radix-4
    result = np.zeros((IFFT_POINTS, 2), dtype=np.int64)
    for k, z in enumerate(radix4(x, inverse=True)):
        result[64 * k + GROUPS] = twiddled(z, -3 * k * GROUPS, width)
    return result


# TRANSFORM

TIME_POSITION = np.array([ifft_position(n % 4, (n // 4) % 4, (n // 16) % 4, n // 64)
                          for n in range(IFFT_POINTS)])


def passes(block, weights, width=16):
    """Memory images after each pass, indexed by position; F1 to F3 fill rows 0 to 191."""
    data = np.asarray(block, dtype=np.int64).reshape(BLOCK_SYMBOLS, 2)
    weights = np.asarray(weights, dtype=np.int64)
    images = {}

    for name in ('F1', 'F2', 'F3'):
        data = radix4_pass(data, name, width)
        images[name] = np.zeros((IFFT_POINTS, 2), dtype=np.int64)
        images[name][:BLOCK_SYMBOLS] = data

    data = pass_x(data, weights, width)
    images['X'] = data

    for name in ('I2', 'I3', 'I4'):
        data = radix4_pass(data, name, width)
        images[name] = data
    return images


def transform(block, weights, width=16):
    """v[n] for n = 0 to 255, before the output gain."""
    return passes(block, weights, width)['I4'][TIME_POSITION]


def output_stage(v, width=16):
    return sat(np.asarray(v, dtype=np.int64) << (24 - width), OUTPUT_WIDTH)


# WEIGHTS

def bin_frequency():
    """Signed frequency of every bin in units of the symbol rate."""
    u = np.arange(IFFT_POINTS)
    return np.where(u < 128, u, u - IFFT_POINTS) / BLOCK_SYMBOLS


def rrc_shape(frequency, rolloff=0.25):
    frequency = np.abs(np.asarray(frequency, dtype=float))
    low = (1 - rolloff) / 2
    high = (1 + rolloff) / 2
    shape = np.where(frequency <= low, 1.0, 0.0)
    band = (frequency > low) & (frequency < high)
    shape[band] = np.sqrt(0.5 * (1 + np.cos(np.pi / rolloff * (frequency[band] - low))))
    return shape


def rrc_weights(rolloff=0.25, gain=4 / 3):
    weights = np.floor(UNITY * gain * rrc_shape(bin_frequency(), rolloff) + 0.5)
    return np.minimum(weights, (1 << WEIGHT_WIDTH) - 1).astype(np.int64)


# STREAM BEATS

def symbol_beats(symbols):
    """Symbol beats (tdata, 0, 0) for an even number of (I, Q) pairs."""
    beats = []
    for first, second in zip(symbols[0::2], symbols[1::2]):
        tdata = 0
        for half, (i, q) in enumerate((first, second)):
            tdata |= ((int(i) & 0xfff) << 12 | (int(q) & 0xfff)) << (24 * half)
        beats.append((tdata, 0, 0))
    return beats


def packet_beats(weights):
    """Configuration beats for bins 0 to len(weights)-1, tlast on the last."""
    weights = [int(w) for w in weights]
    count = len(weights) // 2
    return [(weights[2 * k] | weights[2 * k + 1] << 24, 1, int(k == count - 1))
            for k in range(count)]


def output_beats(y):
    """The kept window of one block as (tdata, tlast) beats."""
    beats = []
    for beat in range(OUTPUT_BEATS):
        tdata = 0
        for half in range(2):
            i, q = y[KEPT_FIRST + 2 * beat + half]
            tdata |= ((int(i) & 0xffff) << 16 | (int(q) & 0xffff)) << (32 * half)
        beats.append((tdata, int(beat == OUTPUT_BEATS - 1)))
    return beats


# STREAM MODEL

def stream(beats, width=16):
    """Output beats (tdata, tlast) for input beats (tdata, tuser, tlast) accepted since reset."""
    weights = np.zeros(IFFT_POINTS, dtype=np.int64)
    overlap = np.zeros((OVERLAP_SYMBOLS, 2), dtype=np.int64)
    symbols = []
    packet_beat = 0
    result = []

    for tdata, tuser, tlast in beats:
        if tuser:
            if packet_beat < TABLE_BEATS:
                weights[2 * packet_beat] = tdata & 0x3fff
                weights[2 * packet_beat + 1] = (tdata >> 24) & 0x3fff
            packet_beat = 0 if tlast else packet_beat + 1
            continue

        for half in range(2):
            symbol = tdata >> (24 * half)
            symbols.append((signed(symbol >> 12, 12), signed(symbol, 12)))
        if len(symbols) < NEW_SYMBOLS:
            continue

        block = np.concatenate([overlap, np.array(symbols, dtype=np.int64)])
        overlap = block[NEW_SYMBOLS:]
        symbols = []
        v = transform(block << (width - INPUT_WIDTH), weights, width)
        result.extend(output_beats(output_stage(v, width)))
    return result
