import math

import numpy as np
import pytest

from model import murnau

FULL = 32767
LOW = -32768


def as_complex(words):
    return np.array([complex(i, q) for i, q in words])


def random_words(rng, amplitude):
    values = rng.integers(-amplitude, amplitude + 1, size=(32, 2))
    return [(int(i), int(q)) for i, q in values]


# against a float transform

@pytest.mark.parametrize("amplitude", [300, 4000, 16000])
def test_forward_matches_numpy(amplitude):
    rng = np.random.default_rng(amplitude)
    errors = []
    for _ in range(200):
        words = random_words(rng, amplitude)
        error = 32 * as_complex(murnau.fft32(words)) - np.fft.fft(as_complex(words))
        errors.extend(error.real)
        errors.extend(error.imag)
    errors = np.abs(errors) / 32
    assert errors.max() <= 3.0
    assert np.sqrt(np.mean(errors ** 2)) <= 1.0


@pytest.mark.parametrize("amplitude", [300, 4000, 16000])
def test_inverse_matches_numpy(amplitude):
    rng = np.random.default_rng(amplitude + 1)
    errors = []
    for _ in range(200):
        words = random_words(rng, amplitude)
        error = as_complex(murnau.fft32(words, inverse=True)) - np.fft.ifft(as_complex(words))
        errors.extend(error.real)
        errors.extend(error.imag)
    errors = np.abs(errors)
    assert errors.max() <= 3.0
    assert np.sqrt(np.mean(errors ** 2)) <= 1.0


def test_single_bins_land_in_natural_order():
    # forward picks out exp(+j 2 pi k n / 32) at k, inverse picks out exp(-j 2 pi k n / 32)
    for inverse in (False, True):
        sign = -1 if inverse else 1
        for k in range(32):
            words = [(round(8000 * math.cos(sign * 2 * math.pi * k * n / 32)),
                      round(8000 * math.sin(sign * 2 * math.pi * k * n / 32))) for n in range(32)]
            magnitudes = np.abs(as_complex(murnau.fft32(words, inverse=inverse)))
            assert int(np.argmax(magnitudes)) == k
            assert magnitudes[k] > 7990


# known answers

def test_impulse_rounds_towards_minus_infinity():
    # 1000 -> 500 -> 250 -> 125 -> 63 -> 32 and -1000 -> -500 -> -250 -> -125 -> -62 -> -31
    words = [(1000, -1000)] + [(0, 0)] * 31
    for inverse in (False, True):
        assert murnau.fft32(words, inverse=inverse) == [(32, -31)] * 32


def test_negative_impulse_halves_with_floor():
    # -3 halves to -1 and then to 0, -2 to -1 and then to 0
    words = [(-3, -2)] + [(0, 0)] * 31
    assert murnau.fft32(words) == [(0, 0)] * 32
    words = [(-32768, 32767)] + [(0, 0)] * 31
    assert murnau.fft32(words) == [(-1024, 1024)] * 32


def test_dc_goes_to_bin_zero():
    for value in (1234, -1235, LOW, FULL):
        words = [(value, -value if value != LOW else FULL)] * 32
        expected = [(0, 0)] * 32
        expected[0] = words[0]
        for inverse in (False, True):
            assert murnau.fft32(words, inverse=inverse) == expected


def test_first_butterfly_saturates():
    # 32767 - (-32768) + 1 = 65536, halved 32768, clamped to 32767; the sum (32767 - 32768 + 1) >> 1 is 0
    words = [(0, 0)] * 32
    words[0] = (FULL, FULL)
    words[16] = (LOW, LOW)
    expected = [(2048, 2048) if k % 2 else (0, 0) for k in range(32)]
    for inverse in (False, True):
        assert murnau.fft32(words, inverse=inverse) == expected


def test_alternating_input_goes_to_bin_sixteen():
    words = [(LOW, LOW) if n % 2 else (FULL, FULL) for n in range(32)]
    result = murnau.fft32(words)
    # each stage before the last adds equal values, the last subtracts: (32767 + 32768 + 1) >> 1 = 32768 -> 32767
    assert result[16] == (FULL, FULL)
    assert all(result[k] == (0, 0) for k in range(32) if k != 16)


def test_rejects_words_out_of_range():
    with pytest.raises(ValueError):
        murnau.fft32([(32768, 0)] + [(0, 0)] * 31)
    with pytest.raises(ValueError):
        murnau.fft32([(0, 0)] * 31)


# rotations, negation and products

def test_negation_saturates():
    assert murnau.neg(LOW) == FULL
    assert murnau.neg(FULL) == -FULL
    assert murnau.neg(0) == 0


def test_quarter_rotations():
    assert murnau.rotate_quarter((LOW, 5), inverse=False) == (5, FULL)
    assert murnau.rotate_quarter((5, LOW), inverse=True) == (FULL, 5)
    assert murnau.rotate_quarter((100, -200), inverse=False) == (-200, -100)
    assert murnau.rotate_quarter((100, -200), inverse=True) == (200, 100)


def test_rotator_negates_odd_subchannels_of_odd_blocks():
    words = [(LOW, k) for k in range(32)]
    assert murnau.analysis_rotation(words, 4) == words
    rotated = murnau.analysis_rotation(words, 7)
    for k in range(32):
        assert rotated[k] == ((FULL, -k) if k % 2 else (LOW, k))
    assert murnau.synthesis_rotation(words, 7) == rotated


def test_product_rounds_half_up():
    assert murnau.complex_multiply((1, 0), (8192, 0)) == (1, 0)
    assert murnau.complex_multiply((-1, 0), (8192, 0)) == (0, 0)
    assert murnau.complex_multiply((-3, 0), (8192, 0)) == (-1, 0)
    assert murnau.complex_multiply((0, 1), (0, 8192)) == (0, 0)
    assert murnau.complex_multiply((0, 3), (0, 8192)) == (-1, 0)
    assert murnau.complex_multiply((0, -1), (0, 8192)) == (1, 0)


def test_product_saturates():
    w = murnau.twiddle(32, 4)
    assert murnau.complex_multiply((LOW, LOW), w) == (LOW, 0)
    assert murnau.complex_multiply((FULL, FULL), w) == (FULL, 0)
    # the small imaginary part (-11585 + 8192) >> 14 floors to -1
    assert murnau.complex_multiply((FULL, LOW), murnau.twiddle(32, 4, inverse=True)) == (FULL, -1)


def test_trivial_twiddles_are_exact():
    values = [LOW, LOW + 1, -12345, -1, 0, 1, 12345, FULL]
    for i in values:
        for q in values:
            assert murnau.complex_multiply((i, q), murnau.twiddle(32, 0)) == (i, q)
            assert murnau.complex_multiply((i, q), murnau.twiddle(8, 2)) == murnau.rotate_quarter((i, q), False)
            assert murnau.complex_multiply((i, q), murnau.twiddle(8, 2, True)) == murnau.rotate_quarter((i, q), True)
            assert murnau.complex_multiply((i, q), murnau.twiddle(32, 8)) == murnau.rotate_quarter((i, q), False)
            assert murnau.complex_multiply((i, q), murnau.twiddle(32, 16)) == (murnau.neg(i), murnau.neg(q))


# twiddle constants

def test_twiddle_known_values():
    assert murnau.twiddle(32, 0) == (16384, 0)
    assert murnau.twiddle(32, 1) == (16069, -3196)
    assert murnau.twiddle(32, 2) == (15137, -6270)
    assert murnau.twiddle(32, 3) == (13623, -9102)
    assert murnau.twiddle(32, 4) == (11585, -11585)
    assert murnau.twiddle(32, 8) == (0, -16384)
    assert murnau.twiddle(32, 16) == (-16384, 0)
    assert murnau.twiddle(32, 21) == (-9102, 13623)
    assert murnau.twiddle(8, 1) == (11585, -11585)
    assert murnau.twiddle(8, 3) == (-11585, -11585)
    assert murnau.twiddle(8, 1, inverse=True) == (11585, 11585)
    assert murnau.twiddle(32, 3, inverse=True) == (13623, 9102)


def test_twiddles_follow_the_formula():
    for n_points in (8, 32):
        for e in range(n_points):
            angle = 2 * np.pi * e / n_points
            c = int(np.floor(16384 * np.cos(angle) + 0.5))
            s = int(np.floor(-16384 * np.sin(angle) + 0.5))
            assert murnau.twiddle(n_points, e) == (c, s)
            assert murnau.twiddle(n_points, e, inverse=True) == (c, -s)
            # no constant sits near a rounding tie, so any libm gives the same table
            for value in (16384 * np.cos(angle), -16384 * np.sin(angle)):
                assert abs((value % 1.0) - 0.5) > 1e-3


def test_bitrev5():
    assert [murnau.bitrev5(q) for q in (0, 1, 2, 3, 16, 31, 6)] == [0, 16, 8, 24, 1, 31, 12]
    assert sorted(murnau.bitrev5(q) for q in range(32)) == list(range(32))
