import argparse
import math
import operator
import random
import sys
import time

NUM_SUBCHANNELS = 32
NUM_BEAMS = 4
NUM_TAPS = 128
BLOCK_LENGTH = 16
BLOCKS_PER_FRAME = 4
FRAME_LENGTH = BLOCK_LENGTH * BLOCKS_PER_FRAME
TABLE_LENGTH = NUM_BEAMS * NUM_SUBCHANNELS

SAMPLE_BITS = 12
WORD_BITS = 16
TWIDDLE_BITS = 14
COEF_SHIFT = 12

KAISER_BETA = 7.0
PEAK_TAP = round(0.99 * 32767)


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high
    if value < low:
        return low
    return value


def neg(value):
    return sat(-value, WORD_BITS)


def bitrev5(index):
    result = 0
    for bit in range(5):
        result = (result << 1) | ((index >> bit) & 1)
    return result


def _pair(word, bits, what):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    try:
        i, q = (operator.index(part) for part in word)
    except (TypeError, ValueError):
        raise ValueError(f"{what} {word!r} is not a pair of integers") from None
    if not (low <= i <= high and low <= q <= high):
        raise ValueError(f"{what} {word!r} is outside the signed {bits}-bit range")
    return (i, q)


# fft arithmetic

def twiddle(n_points, exponent, inverse=False):
    angle = 2.0 * math.pi * exponent / n_points
    c = math.floor(16384.0 * math.cos(angle) + 0.5)
    s = math.floor(-16384.0 * math.sin(angle) + 0.5)
    if inverse:
        s = -s
    return (c, s)


def complex_multiply(word, coefficient):
    i, q = word
    c, s = coefficient
    rounding = 1 << (TWIDDLE_BITS - 1)
    return (sat((i * c - q * s + rounding) >> TWIDDLE_BITS, WORD_BITS),
            sat((i * s + q * c + rounding) >> TWIDDLE_BITS, WORD_BITS))


def rotate_quarter(word, inverse):
    i, q = word
    if inverse:
        return (neg(q), i)
    return (q, neg(i))


def butterfly(first, second):
    total = (sat((first[0] + second[0] + 1) >> 1, WORD_BITS),
             sat((first[1] + second[1] + 1) >> 1, WORD_BITS))
    difference = (sat((first[0] - second[0] + 1) >> 1, WORD_BITS),
                  sat((first[1] - second[1] + 1) >> 1, WORD_BITS))
    return total, difference


def _stage(a, span):
    for q in range(NUM_SUBCHANNELS):
        if not q & span:
            a[q], a[q + span] = butterfly(a[q], a[q + span])


_TWIDDLES = {}


def _twiddle_table(inverse):
    if inverse not in _TWIDDLES:
        stage2 = []
        stage4 = []
        for q in range(NUM_SUBCHANNELS):
            q0, q1, q2, q3, q4 = [(q >> bit) & 1 for bit in range(5)]
            stage2.append(twiddle(32, (4 * q2 + 2 * q1 + q0) * (q4 + 2 * q3), inverse))
            stage4.append(twiddle(8, q0 * (q2 + 2 * q1), inverse))
        _TWIDDLES[inverse] = (stage2, stage4)
    return _TWIDDLES[inverse]


def fft32(words, inverse=False):
    if len(words) != NUM_SUBCHANNELS:
        raise ValueError(f"fft32 takes {NUM_SUBCHANNELS} words, got {len(words)}")
    a = [_pair(word, WORD_BITS, "FFT input") for word in words]
    stage2, stage4 = _twiddle_table(inverse)

    _stage(a, 16)
    for q in range(24, 32):
        a[q] = rotate_quarter(a[q], inverse)

    _stage(a, 8)
    for q in range(NUM_SUBCHANNELS):
        a[q] = complex_multiply(a[q], stage2[q])

    _stage(a, 4)
    for q in range(NUM_SUBCHANNELS):
        if (q >> 1) & 3 == 3:
            a[q] = rotate_quarter(a[q], inverse)

    _stage(a, 2)
    for q in range(NUM_SUBCHANNELS):
        a[q] = complex_multiply(a[q], stage4[q])

    _stage(a, 1)

    result = [None] * NUM_SUBCHANNELS
    for q in range(NUM_SUBCHANNELS):
        result[bitrev5(q)] = a[q]
    return result


# rotators

def rotate_block(words, block):
    if block % 2 == 0:
        return list(words)
    return [(neg(i), neg(q)) if k % 2 else (i, q) for k, (i, q) in enumerate(words)]


def analysis_rotation(words, block):
    return rotate_block(words, block)


def synthesis_rotation(words, block):
    return rotate_block(words, block)


# analysis filter

def branch_sums(history, newest, coefs):
    sums = []
    rounding = 1 << (COEF_SHIFT - 1)
    for p in range(NUM_SUBCHANNELS):
        acc_i = 0
        acc_q = 0
        for r in range(NUM_TAPS // NUM_SUBCHANNELS):
            n = p + NUM_SUBCHANNELS * r
            s = newest - n
            if s >= 0:
                acc_i += coefs[n] * history[s][0]
                acc_q += coefs[n] * history[s][1]
        sums.append((sat((acc_i + rounding) >> COEF_SHIFT, WORD_BITS),
                     sat((acc_q + rounding) >> COEF_SHIFT, WORD_BITS)))
    return sums


def fft_input_order(sums):
    # feed the oldest branch first (FFT input q takes u[31 - q]), so that subchannel k is centred on +k/32
    # of the beam rate in analysis as in synthesis and the identity table passes a beam through
    return sums[::-1]


# prototype

def _bessel_i0(x):
    total = 1.0
    term = 1.0
    k = 1
    while term > 1e-17 * total:
        term *= (x / (2.0 * k)) ** 2
        total += term
        k += 1
    return total


def _windowed_sinc(cutoff, window):
    centre = (NUM_TAPS - 1) / 2.0
    taps = []
    for n in range(NUM_TAPS):
        x = 2.0 * cutoff * (n - centre)
        taps.append(2.0 * cutoff * math.sin(math.pi * x) / (math.pi * x) * window[n])
    return taps


def _magnitude(taps, frequency):
    re = 0.0
    im = 0.0
    for n, tap in enumerate(taps):
        re += tap * math.cos(2.0 * math.pi * frequency * n)
        im -= tap * math.sin(2.0 * math.pi * frequency * n)
    return math.hypot(re, im)


_PROTOTYPE = []


def prototype():
    if not _PROTOTYPE:
        centre = (NUM_TAPS - 1) / 2.0
        window = [_bessel_i0(KAISER_BETA * math.sqrt(1.0 - ((n - centre) / centre) ** 2)) / _bessel_i0(KAISER_BETA)
                  for n in range(NUM_TAPS)]

        # the taps serve as filter and as window, so the sinc cutoff is placed where |H|^2 is half of its
        # peak at half the spacing, which keeps the bank flat across subchannel edges
        edge = 1.0 / (2 * NUM_SUBCHANNELS)
        low = edge
        high = 1.5 * edge
        for _ in range(60):
            cutoff = (low + high) / 2.0
            taps = _windowed_sinc(cutoff, window)
            if _magnitude(taps, edge) < _magnitude(taps, 0.0) / math.sqrt(2.0):
                low = cutoff
            else:
                high = cutoff
        taps = _windowed_sinc((low + high) / 2.0, window)

        scale = PEAK_TAP / max(taps)
        _PROTOTYPE.extend(math.floor(tap * scale + 0.5) for tap in taps)
    return list(_PROTOTYPE)


# routing table

def table_entry(enable, source_beam, source_subchannel):
    if not 0 <= source_beam < NUM_BEAMS or not 0 <= source_subchannel < NUM_SUBCHANNELS:
        raise ValueError(f"no source beam {source_beam} subchannel {source_subchannel}")
    return (int(bool(enable)) << 7) | (source_beam << 5) | source_subchannel


def decode_entry(entry):
    return (entry >> 7) & 1, (entry >> 5) & 3, entry & 31


def identity_table():
    return [table_entry(1, index // NUM_SUBCHANNELS, index % NUM_SUBCHANNELS) for index in range(TABLE_LENGTH)]


def table_for_frame(tables, frame):
    key = max(first for first in tables if first <= frame)
    return tables[key]


# word formats

def pack_sample(i, q):
    i, q = _pair((i, q), SAMPLE_BITS, "sample")
    return ((i & 0xFFF) << 12) | (q & 0xFFF)


def _signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unpack_sample(word):
    return (_signed(word >> 12, 12), _signed(word, 12))


def pack_word(i, q):
    i, q = _pair((i, q), WORD_BITS, "word")
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def unpack_word(word):
    return (_signed(word >> 16, 16), _signed(word, 16))


# synthesis filter

def rounded_sample(total):
    return (total + 2) >> 2


def output_sample(total):
    rounded = rounded_sample(total)
    value = sat(rounded, SAMPLE_BITS)
    return value, value != rounded


def synthesis_block(accumulator, v, coefs):
    rounding = 1 << (COEF_SHIFT - 1)
    updated = []
    for n in range(NUM_TAPS):
        coef = coefs[n]
        vi, vq = v[n % NUM_SUBCHANNELS]
        ai, aq = accumulator[n]
        updated.append((sat(ai + ((coef * vi + rounding) >> COEF_SHIFT), WORD_BITS),
                        sat(aq + ((coef * vq + rounding) >> COEF_SHIFT), WORD_BITS)))
    outputs = []
    clamps = []
    rounded = []
    for ai, aq in updated[:BLOCK_LENGTH]:
        i, i_clamped = output_sample(ai)
        q, q_clamped = output_sample(aq)
        outputs.append((i, q))
        clamps.append(i_clamped or q_clamped)
        rounded.append((rounded_sample(ai), rounded_sample(aq)))
    return updated[BLOCK_LENGTH:] + [(0, 0)] * BLOCK_LENGTH, outputs, clamps, rounded


def overlap_add(accumulator, v, coefs):
    accumulator, outputs, _, _ = synthesis_block(accumulator, v, coefs)
    return accumulator, outputs


# filter bank

class Result:
    def __init__(self):
        self.y = [[] for _ in range(NUM_BEAMS)]
        # whether the output saturation clamped I or Q, for each sample of y
        self.clamps = [[] for _ in range(NUM_BEAMS)]
        # I and Q of each sample of y as rounded before the output saturation
        self.rounded = [[] for _ in range(NUM_BEAMS)]
        self.u = {}
        self.X = {}
        self.Y = {}
        self.v = {}
        self.blocks = [0] * NUM_BEAMS


def newest_sample(beam, block):
    return BLOCK_LENGTH * block + 4 * beam + 15


def _integer(value, low, high, what):
    try:
        value = operator.index(value)
    except TypeError:
        raise ValueError(f"{what} {value!r} is not an integer") from None
    if not low <= value <= high:
        raise ValueError(f"{what} {value} is outside {low} .. {high}")
    return value


def _arguments(samples, coefs, tables):
    samples = [_pair(sample, SAMPLE_BITS, "sample") for sample in samples]
    if len(coefs) != NUM_TAPS:
        raise ValueError(f"{len(coefs)} coefficients instead of {NUM_TAPS}")
    coefs = [_integer(coef, -32768, 32767, "coefficient") for coef in coefs]
    if 0 not in tables:
        raise ValueError("no table for synthesis frame 0")
    checked = {}
    for first, table in tables.items():
        first = _integer(first, 0, sys.maxsize, "first frame")
        if len(table) != TABLE_LENGTH:
            raise ValueError(f"table for frame {first} has {len(table)} entries instead of {TABLE_LENGTH}")
        checked[first] = [_integer(entry, 0, 0xFF, "table entry") for entry in table]
    return samples, coefs, checked


def run(samples, coefs, tables):
    samples, coefs, tables = _arguments(samples, coefs, tables)
    result = Result()
    history = [samples[beam::NUM_BEAMS] for beam in range(NUM_BEAMS)]
    accumulators = [[(0, 0)] * NUM_TAPS for _ in range(NUM_BEAMS)]
    zero = (0, 0)

    block = 0
    while True:
        beams = [beam for beam in range(NUM_BEAMS) if newest_sample(beam, block) < len(history[beam])]
        if not beams:
            break
        frame = block // BLOCKS_PER_FRAME
        table = table_for_frame(tables, frame)

        for beam in beams:
            # analysis
            u = branch_sums(history[beam], newest_sample(beam, block), coefs)
            result.u[beam, block] = u
            result.X[beam, block] = analysis_rotation(fft32(fft_input_order(u)), block)

            # switch
            source_block = block - BLOCKS_PER_FRAME
            selected = []
            for k in range(NUM_SUBCHANNELS):
                enable, source_beam, source_subchannel = decode_entry(table[beam * NUM_SUBCHANNELS + k])
                if enable and frame >= 1:
                    selected.append(result.X[source_beam, source_block][source_subchannel])
                else:
                    selected.append(zero)
            y_in = synthesis_rotation(selected, block)
            result.Y[beam, block] = y_in
            v = fft32(y_in, inverse=True)
            result.v[beam, block] = v

            # overlap-add
            accumulators[beam], outputs, clamps, rounded = synthesis_block(accumulators[beam], v, coefs)
            result.y[beam].extend(outputs)
            result.clamps[beam].extend(clamps)
            result.rounded[beam].extend(rounded)
            result.blocks[beam] = block + 1
        block += 1
    return result


# self-test

def _noise(generator, count, sigma):
    def draw():
        return max(-2048, min(2047, round(generator.gauss(0.0, sigma))))
    return [(draw(), draw()) for _ in range(count)]


def _fit(received, sent, delay, start):
    correlation = 0j
    sent_power = 0.0
    for s in range(start, len(received)):
        correlation += complex(*received[s]) * complex(*sent[s - delay]).conjugate()
        sent_power += abs(complex(*sent[s - delay])) ** 2
    gain = correlation / sent_power
    signal = 0.0
    error = 0.0
    for s in range(start, len(received)):
        expected = gain * complex(*sent[s - delay])
        signal += abs(expected) ** 2
        error += abs(complex(*received[s]) - expected) ** 2
    return gain, 10.0 * math.log10(signal / error)


def selftest(frames=20):
    coefs = prototype()
    generator = random.Random(1)
    samples = _noise(generator, NUM_BEAMS * frames * FRAME_LENGTH, 400.0)

    start = time.perf_counter()
    result = run(samples, coefs, {0: identity_table()})
    elapsed = time.perf_counter() - start
    print(f"{frames} frames, blocks per beam {result.blocks}, run time {elapsed:.2f} s")
    print(f"prototype peak {max(coefs)}, sum {sum(coefs)}")

    passed = True
    settle = 5 * FRAME_LENGTH
    for beam in range(NUM_BEAMS):
        sent = samples[beam::NUM_BEAMS]
        received = result.y[beam]
        delay = max(range(settle), key=lambda lag: abs(_fit(received, sent, lag, settle)[0]))
        gain, snr = _fit(received, sent, delay, settle)
        print(f"beam {beam}: delay {delay} samples, gain {gain.real:.4f}{gain.imag:+.4f}j, snr {snr:.1f} dB")
        passed = passed and delay == 176 - 4 * beam and snr >= 30.0
    return passed


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.murnau")
    parser.add_argument("--selftest", action="store_true", help="run noise through the identity table")
    parser.add_argument("--frames", type=int, default=20)
    arguments = parser.parse_args(argv)
    if not arguments.selftest:
        parser.print_help()
        return 2
    if arguments.frames < 8:
        parser.error("the self-test needs at least 8 frames")
    passed = selftest(arguments.frames)
    print("selftest passed" if passed else "selftest FAILED")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
