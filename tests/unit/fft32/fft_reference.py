"""Bit-exact 32-point FFT of the specification, section FFT."""

import math

SPANS = (16, 8, 4, 2, 1)


def sat16(value):
    return max(-32768, min(32767, value))


def neg(value):
    return sat16(-value)


def bitrev5(value):
    return int(f"{value:05b}"[::-1], 2)


def twiddle(e, n, inverse):
    c = math.floor(16384 * math.cos(2 * math.pi * e / n) + 0.5)
    s = math.floor(-16384 * math.sin(2 * math.pi * e / n) + 0.5)
    if inverse:
        s = -s
    return c, s


def multiply(word, c, s):
    i, q = word
    return (sat16((i * c - q * s + 2**13) >> 14), sat16((i * s + q * c + 2**13) >> 14))


def rotate_quarter(word, inverse):
    i, q = word
    if inverse:
        return (neg(q), i)
    return (q, neg(i))


def half_sum(x, y):
    return sat16((x + y + 1) >> 1)


def half_difference(x, y):
    return sat16((x - y + 1) >> 1)


def butterfly(upper, lower):
    total = (half_sum(upper[0], lower[0]), half_sum(upper[1], lower[1]))
    difference = (half_difference(upper[0], lower[0]), half_difference(upper[1], lower[1]))
    return total, difference


def fft32(data, inverse):
    """Return the 32 outputs indexed by k, from 32 (I, Q) inputs in natural order."""
    a = [tuple(word) for word in data]
    assert len(a) == 32
    for stage, span in enumerate(SPANS, start=1):
        for q in range(32):
            if not q & span:
                a[q], a[q + span] = butterfly(a[q], a[q + span])
        for q in range(32):
            q4, q3, q2, q1, q0 = ((q >> bit) & 1 for bit in (4, 3, 2, 1, 0))
            if stage == 1 and q4 and q3:
                a[q] = rotate_quarter(a[q], inverse)
            elif stage == 2:
                e = (4 * q2 + 2 * q1 + q0) * (q4 + 2 * q3)
                a[q] = multiply(a[q], *twiddle(e, 32, inverse))
            elif stage == 3 and q2 and q1:
                a[q] = rotate_quarter(a[q], inverse)
            elif stage == 4:
                e = q0 * (q2 + 2 * q1)
                a[q] = multiply(a[q], *twiddle(e, 8, inverse))
    return [a[bitrev5(k)] for k in range(32)]
