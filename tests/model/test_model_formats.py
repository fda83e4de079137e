import hashlib
import pathlib
import subprocess
import sys

import numpy as np
import pytest

from model import murnau

ROOT = pathlib.Path(__file__).resolve().parents[2]


# word formats

def test_sample_packing():
    assert murnau.pack_sample(1, 2) == 0x001002
    assert murnau.pack_sample(-1, 0) == 0xFFF000
    assert murnau.pack_sample(0, -1) == 0x000FFF
    assert murnau.pack_sample(-2048, 2047) == 0x8007FF
    assert murnau.pack_sample(2047, -2048) == 0x7FF800
    for i in (-2048, -1, 0, 1, 2047):
        for q in (-2048, -5, 0, 77, 2047):
            assert murnau.unpack_sample(murnau.pack_sample(i, q)) == (i, q)
    # bits 31:24 of a delay-line word are not part of the sample
    assert murnau.unpack_sample(0xFF8007FF) == (-2048, 2047)


def test_sample_packing_rejects_wide_values():
    for i, q in ((2048, 0), (0, -2049)):
        with pytest.raises(ValueError):
            murnau.pack_sample(i, q)


def test_word_packing():
    assert murnau.pack_word(-32768, 32767) == 0x80007FFF
    assert murnau.pack_word(-1, 1) == 0xFFFF0001
    assert murnau.unpack_word(0x80007FFF) == (-32768, 32767)
    assert murnau.unpack_word(murnau.pack_word(-12345, 23456)) == (-12345, 23456)


def test_table_entries():
    assert murnau.table_entry(1, 2, 5) == 0xC5
    assert murnau.table_entry(0, 3, 31) == 0x7F
    assert murnau.table_entry(1, 0, 0) == 0x80
    assert murnau.decode_entry(0xC5) == (1, 2, 5)
    table = murnau.identity_table()
    assert len(table) == 128
    assert table[0] == 0x80
    assert table[37] == 0xA5
    assert table[127] == 0xFF
    assert all(murnau.decode_entry(table[b * 32 + k]) == (1, b, k) for b in range(4) for k in range(32))
    for beam, subchannel in ((4, 0), (0, 32), (-1, 3)):
        with pytest.raises(ValueError):
            murnau.table_entry(1, beam, subchannel)


def test_table_for_frame_takes_the_latest_start():
    tables = {0: "a", 3: "b", 7: "c"}
    assert [murnau.table_for_frame(tables, frame) for frame in range(9)] == list("aaabbbbcc")


# prototype

def test_prototype_shape():
    taps = murnau.prototype()
    assert len(taps) == 128
    assert all(isinstance(tap, int) and -32768 <= tap <= 32767 for tap in taps)
    assert taps == taps[::-1]
    assert max(taps) == 32439
    assert taps.index(max(taps)) == 63


def test_prototype_is_fixed():
    taps = murnau.prototype()
    taps[0] = 0
    again = murnau.prototype()
    assert again[0] == 25
    assert sum(again) == 841586
    digest = hashlib.sha256(",".join(map(str, again)).encode()).hexdigest()
    assert digest == "1a2fbce72859e226d043be581dee4d11d90bb8e77a49d3c896d41bb26fd75785"


def test_prototype_response():
    taps = np.array(murnau.prototype(), dtype=float)
    n = np.arange(128)

    def power(frequency):
        return abs(np.sum(taps * np.exp(-2j * np.pi * frequency * n))) ** 2

    dc = power(0.0)
    assert abs(power(1 / 64) / dc - 0.5) < 0.01
    flatness = [sum(power(f - k / 32) for k in range(-2, 3)) / dc for f in np.linspace(0, 1 / 32, 101)]
    assert max(flatness) - min(flatness) < 0.01
    assert max(power(f) for f in np.linspace(3 / 64, 0.5, 2000)) / dc < 10 ** (-7.0)


# synthesis filter

def test_overlap_add_rounds_products_half_up():
    accumulator, outputs = murnau.overlap_add([(0, 0)] * 128, [(3, -3)] * 32, [2048] * 128)
    # (2048 * 3 + 2048) >> 12 = 2 and (2048 * -3 + 2048) >> 12 = -1
    assert accumulator == [(2, -1)] * 112 + [(0, 0)] * 16
    assert outputs == [(1, 0)] * 16


def test_overlap_add_rounds_outputs_half_up():
    start = [(-3, -2)] * 8 + [(5, 6)] * 8 + [(1, 1)] * 112
    accumulator, outputs = murnau.overlap_add(start, [(0, 0)] * 32, [0] * 128)
    assert outputs == [(-1, 0)] * 8 + [(1, 2)] * 8
    assert accumulator == [(1, 1)] * 112 + [(0, 0)] * 16


def test_overlap_add_saturates():
    accumulator, outputs = murnau.overlap_add([(0, 0)] * 128, [(32767, -32768)] * 32, [32767] * 128)
    assert outputs == [(2047, -2048)] * 16
    assert accumulator[:112] == [(32767, -32768)] * 112
    start = [(32700, -32700)] * 128
    accumulator, outputs = murnau.overlap_add(start, [(1000, -1000)] * 32, [2048] * 128)
    assert outputs == [(2047, -2048)] * 16
    assert accumulator[:112] == [(32767, -32768)] * 112


def test_output_sample_clamps_only_beyond_the_range():
    # 8189 and -8192 round to the ends of the range, 8190 and -8195 round past them
    assert murnau.output_sample(8189) == (2047, False)
    assert murnau.output_sample(8190) == (2047, True)
    assert murnau.output_sample(-8192) == (-2048, False)
    assert murnau.output_sample(-8193) == (-2048, False)
    assert murnau.output_sample(-8194) == (-2048, False)
    assert murnau.output_sample(-8195) == (-2048, True)
    assert murnau.output_sample(32767) == (2047, True)
    assert murnau.output_sample(-32768) == (-2048, True)
    assert murnau.output_sample(0) == (0, False)


def test_synthesis_block_reports_clamps_of_i_or_q():
    start = [(0, 0)] * 128
    start[0] = (8189, 0)
    start[1] = (8190, 0)
    start[2] = (0, -8194)
    start[3] = (0, -8195)
    start[4] = (8190, -8195)
    start[5] = (-8192, 8189)
    accumulator, outputs, clamps, rounded = murnau.synthesis_block(start, [(0, 0)] * 32, [0] * 128)
    assert outputs[:6] == [(2047, 0), (2047, 0), (0, -2048), (0, -2048), (2047, -2048), (-2048, 2047)]
    assert clamps == [False, True, False, True, True, False] + [False] * 10
    assert rounded[:6] == [(2047, 0), (2048, 0), (0, -2048), (0, -2049), (2048, -2049), (-2048, 2047)]
    assert (accumulator, outputs) == murnau.overlap_add(start, [(0, 0)] * 32, [0] * 128)


def test_synthesis_block_clamps_after_the_products_are_added():
    # 8188 + 1 and -8193 - 1 round to the ends of the range, 8188 + 2 and -8193 - 2 past them
    start = [(8188, -8193)] * 16 + [(0, 0)] * 112
    v = [(0, 0)] * 32
    v[3] = (4, -4)
    v[4] = (2, -2)
    accumulator, outputs, clamps, rounded = murnau.synthesis_block(start, v, [2048] * 128)
    assert outputs[3:5] == [(2047, -2048), (2047, -2048)]
    assert rounded[3:5] == [(2048, -2049), (2047, -2048)]
    assert clamps == [False] * 3 + [True, False] + [False] * 11


def test_overlap_add_window_positions():
    coefs = [100 + n for n in range(128)]
    v = [(0, 0)] * 32
    v[5] = (4096, -4096)
    accumulator, outputs = murnau.overlap_add([(0, 0)] * 128, v, coefs)
    expected_outputs = [(0, 0)] * 16
    expected_outputs[5] = ((105 + 2) >> 2, (-105 + 2) >> 2)
    assert outputs == expected_outputs
    expected = [(0, 0)] * 128
    for n in (37, 69, 101):
        expected[n - 16] = (100 + n, -(100 + n))
    assert accumulator == expected


def test_full_scale_dc_clips_at_the_output():
    # a flat window and full-scale DC saturate the branch sums, the accumulator and the output
    samples = [(2047, -2048), (0, 0), (0, 0), (0, 0)] * (6 * 64)
    result = murnau.run(samples, [32767] * 128, {0: murnau.identity_table()})
    assert result.u[0, 10] == [(32767, -32768)] * 32
    assert result.y[0][-64:] == [(2047, -2048)] * 64
    assert all(word == (0, 0) for beam in (1, 2, 3) for word in result.y[beam])
    assert [len(clamps) for clamps in result.clamps] == [len(words) for words in result.y]
    assert [len(rounded) for rounded in result.rounded] == [len(words) for words in result.y]
    assert all(murnau.sat(i, 12) == y[0] and murnau.sat(q, 12) == y[1]
               for beam in range(4) for (i, q), y in zip(result.rounded[beam], result.y[beam]))
    assert result.clamps[0][-64:] == [True] * 64
    assert not any(result.clamps[beam][n] for beam in (1, 2, 3) for n in range(len(result.y[beam])))
    assert not any(result.clamps[0][:64])


# arguments

def test_run_rejects_bad_arguments():
    coefs = murnau.prototype()
    tables = {0: murnau.identity_table()}
    with pytest.raises(ValueError):
        murnau.run([(2048, 0)] * 400, coefs, tables)
    with pytest.raises(ValueError):
        murnau.run([(0, 0)] * 400, coefs[:-1], tables)
    with pytest.raises(ValueError):
        murnau.run([(0, 0)] * 400, coefs[:-1] + [32768], tables)
    with pytest.raises(ValueError):
        murnau.run([(0, 0)] * 400, coefs, {1: murnau.identity_table()})
    with pytest.raises(ValueError):
        murnau.run([(0, 0)] * 400, coefs, {0: [256] * 128})


def test_short_stream_has_no_blocks():
    result = murnau.run([(0, 0)] * 60, murnau.prototype(), {0: murnau.identity_table()})
    assert result.blocks == [0, 0, 0, 0]
    assert result.y == [[], [], [], []]


# command line

def test_selftest_command():
    run = subprocess.run([sys.executable, "-m", "model.murnau", "--selftest"], cwd=ROOT,
                         capture_output=True, text=True, timeout=60)
    assert run.returncode == 0, run.stdout + run.stderr
    assert "selftest passed" in run.stdout
    assert "delay 176 samples" in run.stdout


def test_command_without_selftest_fails():
    run = subprocess.run([sys.executable, "-m", "model.murnau"], cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert run.returncode == 2


def test_run_accepts_numpy_integers():
    rng = np.random.default_rng(3)
    values = rng.integers(-2048, 2048, size=(4 * 200, 2))
    plain = [(int(i), int(q)) for i, q in values]
    coefs = murnau.prototype()
    expected = murnau.run(plain, coefs, {0: murnau.identity_table()})
    result = murnau.run(list(values), np.array(coefs), {np.int64(0): np.array(murnau.identity_table())})
    assert result.y == expected.y
    assert all(type(part) is int for word in result.y[0] for part in word)
