import numpy as np
import pytest

from model import murnau

BEAMS = 4
SUBCHANNELS = 32
FRAME = 64
SETTLE = 5 * FRAME


@pytest.fixture(scope="module")
def coefs():
    return murnau.prototype()


# stimulus and measurement

def interleave(beams):
    length = max(len(beam) for beam in beams)
    stream = []
    for s in range(length):
        for beam in range(BEAMS):
            value = beams[beam][s] if s < len(beams[beam]) else 0
            stream.append((int(value.real), int(value.imag)))
    return stream


def quantize(values):
    return np.clip(np.round(values.real), -2048, 2047) + 1j * np.clip(np.round(values.imag), -2048, 2047)


def noise(rng, length, sigma=400.0):
    return quantize(rng.normal(0.0, sigma, length) + 1j * rng.normal(0.0, sigma, length))


def tone(length, frequency, amplitude=1500.0):
    s = np.arange(length)
    return quantize(amplitude * np.exp(2j * np.pi * frequency * s))


def silence(length):
    return np.zeros(length, dtype=complex)


def output(result, beam):
    return np.array([complex(i, q) for i, q in result.y[beam]])


def table_with(routes):
    table = [murnau.table_entry(0, 0, 0)] * (BEAMS * SUBCHANNELS)
    for (beam, subchannel), (source_beam, source_subchannel) in routes.items():
        table[beam * SUBCHANNELS + subchannel] = murnau.table_entry(1, source_beam, source_subchannel)
    return table


def find_delay(received, sent, start):
    end = len(received)
    scores = [abs(np.vdot(sent[start - delay:end - delay], received[start:end])) for delay in range(start)]
    return int(np.argmax(scores))


def fit(received, sent, delay, start):
    out = received[start:]
    ref = sent[start - delay:len(received) - delay]
    gain = np.vdot(ref, out) / np.vdot(ref, ref)
    error = out - gain * ref
    snr = 10 * np.log10(np.vdot(gain * ref, gain * ref).real / np.vdot(error, error).real)
    return gain, snr


def spectrum_db(signal):
    power = np.abs(np.fft.fft(signal)) ** 2
    return 10 * np.log10(power / power.max() + 1e-30)


# float reference of the same bank

def float_bank(samples, coefs, tables):
    x = np.array([complex(i, q) for i, q in samples])
    beams = [x[beam::BEAMS] for beam in range(BEAMS)]
    h = np.array(coefs, dtype=float)
    taps = np.arange(128)
    analysis = {}
    accumulators = [np.zeros(128, dtype=complex) for _ in range(BEAMS)]
    y = [[] for _ in range(BEAMS)]
    block = 0
    while True:
        active = [beam for beam in range(BEAMS) if 16 * block + 4 * beam + 15 < len(beams[beam])]
        if not active:
            return analysis, [np.array(values) for values in y]
        frame = block // 4
        table = tables[max(key for key in tables if key <= frame)]
        sign = np.where(np.arange(SUBCHANNELS) % 2 == 1, -1.0, 1.0) if block % 2 else np.ones(SUBCHANNELS)
        for beam in active:
            newest = 16 * block + 4 * beam + 15
            window = np.array([beams[beam][newest - n] if newest >= n else 0 for n in taps])
            u = (h * window).reshape(4, SUBCHANNELS).sum(axis=0) / 4096
            analysis[beam, block] = sign * np.fft.fft(u[::-1]) / 32

            selected = np.zeros(SUBCHANNELS, dtype=complex)
            for k in range(SUBCHANNELS):
                entry = table[beam * SUBCHANNELS + k]
                if entry & 0x80 and frame >= 1:
                    selected[k] = analysis[(entry >> 5) & 3, block - 4][entry & 31]
            v = np.fft.ifft(sign * selected)

            accumulators[beam] += h * np.tile(v, 4) / 4096
            y[beam].extend(accumulators[beam][:16] / 4)
            accumulators[beam] = np.concatenate([accumulators[beam][16:], np.zeros(16)])
        block += 1


# structure against the float reference

def test_model_follows_float_reference(coefs):
    rng = np.random.default_rng(5)
    length = 24 * FRAME
    samples = interleave([noise(rng, length) for _ in range(BEAMS)])
    entries = rng.permutation(BEAMS * SUBCHANNELS)
    shuffled = [murnau.table_entry(rng.random() < 0.8, int(e) // SUBCHANNELS, int(e) % SUBCHANNELS) for e in entries]
    tables = {0: murnau.identity_table(), 9: shuffled, 15: murnau.identity_table()}

    result = murnau.run(samples, coefs, tables)
    analysis, y = float_bank(samples, coefs, tables)

    assert result.X.keys() == analysis.keys()
    for key, expected in analysis.items():
        got = np.array([complex(i, q) for i, q in result.X[key]])
        assert np.abs(got - expected).max() <= 4.0, key
    for beam in range(BEAMS):
        error = output(result, beam) - y[beam]
        assert len(error) == 16 * result.blocks[beam]
        assert max(np.abs(error.real).max(), np.abs(error.imag).max()) <= 8.0
        assert np.sqrt(np.mean(np.abs(error) ** 2)) <= 4.0
        assert np.sqrt(np.mean(np.abs(y[beam][SETTLE:]) ** 2)) > 100.0


def test_subchannel_k_is_centred_on_plus_k(coefs):
    for k in (1, 5, 16, 27):
        samples = interleave([tone(8 * FRAME, k / SUBCHANNELS), silence(0), silence(0), silence(0)])
        result = murnau.run(samples, coefs, {0: murnau.identity_table()})
        for block in range(8, 30):
            magnitudes = np.abs([complex(i, q) for i, q in result.X[0, block]])
            assert int(np.argmax(magnitudes)) == k
            assert 20 * np.log10(np.delete(magnitudes, k).max() / magnitudes[k]) < -25


# sample numbering and alignment

def test_branch_sums_of_impulses(coefs):
    # block m of beam b sees sample s at tap n = 16m + 4b + 15 - s; beam 3 sample 5 is history of block 0
    impulses = {(2, 40): (1000, -7), (3, 5): (-2048, 2047), (0, 100): (-1, 1)}
    beams = [silence(200) for _ in range(BEAMS)]
    for (beam, s), (i, q) in impulses.items():
        beams[beam][s] = complex(i, q)
    result = murnau.run(interleave(beams), coefs, {0: murnau.identity_table()})
    for (beam, block), u in result.u.items():
        expected = [(0, 0)] * SUBCHANNELS
        for (impulse_beam, s), (i, q) in impulses.items():
            n = 16 * block + 4 * beam + 15 - s
            if beam == impulse_beam and 0 <= n < 128:
                expected[n % SUBCHANNELS] = ((coefs[n] * i + 2048) >> 12, (coefs[n] * q + 2048) >> 12)
        assert u == expected, (beam, block)
    assert result.u[3, 0][22] == ((coefs[22] * -2048 + 2048) >> 12, (coefs[22] * 2047 + 2048) >> 12)


def test_blocks_need_their_newest_sample(coefs):
    for beam in range(BEAMS):
        for block in (0, 3):
            newest = 16 * block + 4 * beam + 15
            complete = [(0, 0)] * (BEAMS * newest + beam + 1)
            result = murnau.run(complete, coefs, {0: murnau.identity_table()})
            assert result.blocks[beam] == block + 1
            assert len(result.y[beam]) == 16 * (block + 1)
            result = murnau.run(complete[:-1], coefs, {0: murnau.identity_table()})
            assert result.blocks[beam] == block


def test_zero_input_gives_zero_everywhere(coefs):
    result = murnau.run([(0, 0)] * (BEAMS * 6 * FRAME), coefs, {0: murnau.identity_table()})
    assert result.blocks == [24, 23, 23, 23]
    for values in (result.u, result.X, result.Y, result.v):
        assert all(word == (0, 0) for words in values.values() for word in words)
    assert all(word == (0, 0) for beam in range(BEAMS) for word in result.y[beam])


def test_leading_zero_frames_only_delay_the_output(coefs):
    # every beam starts with 16 zero samples, since the first 4b samples of beam b would otherwise reach
    # block 4Z - 1 of the delayed run, which has no counterpart in the undelayed run
    rng = np.random.default_rng(7)
    beams = [np.concatenate([silence(16), noise(rng, 10 * FRAME)]) for _ in range(BEAMS)]
    direct = murnau.run(interleave(beams), coefs, {0: murnau.identity_table()})
    late = [np.concatenate([silence(3 * FRAME), beam]) for beam in beams]
    delayed = murnau.run(interleave(late), coefs, {0: murnau.identity_table()})
    for beam in range(BEAMS):
        assert delayed.y[beam][:3 * FRAME] == [(0, 0)] * (3 * FRAME)
        assert delayed.y[beam][3 * FRAME:] == direct.y[beam]
        assert any(word != (0, 0) for word in direct.y[beam])


def test_first_output_frame_is_zero(coefs):
    rng = np.random.default_rng(8)
    result = murnau.run(interleave([noise(rng, 3 * FRAME, 1000.0) for _ in range(BEAMS)]), coefs,
                        {0: murnau.identity_table()})
    for beam in range(BEAMS):
        assert result.y[beam][:FRAME] == [(0, 0)] * FRAME
        assert any(word != (0, 0) for word in result.y[beam][FRAME:2 * FRAME])


# identity table

@pytest.mark.parametrize("seed", [11, 12])
def test_identity_returns_a_delayed_copy(coefs, seed):
    rng = np.random.default_rng(seed)
    beams = [noise(rng, 30 * FRAME) for _ in range(BEAMS)]
    result = murnau.run(interleave(beams), coefs, {0: murnau.identity_table()})
    for beam in range(BEAMS):
        received = output(result, beam)
        delay = find_delay(received, beams[beam], SETTLE)
        gain, snr = fit(received, beams[beam], delay, SETTLE)
        assert delay == 176 - 4 * beam
        assert abs(gain - 0.645) < 0.005
        assert snr >= 30.0


@pytest.mark.parametrize("frequency", [0.0, 5 / 32, 5.5 / 32, -0.3, 0.4871])
def test_identity_passes_a_tone(coefs, frequency):
    beams = [tone(16 * FRAME, frequency), silence(0), silence(0), silence(0)]
    result = murnau.run(interleave(beams), coefs, {0: murnau.identity_table()})
    received = output(result, 0)
    gain, snr = fit(received, beams[0], 176, SETTLE)
    assert abs(abs(gain) - 0.645) < 0.01
    assert snr >= 30.0
    for beam in (1, 2, 3):
        assert not np.any(output(result, beam))


# routing

def route_tone(coefs, source, destination):
    beams = [tone(20 * FRAME, source / SUBCHANNELS), silence(0), silence(0), silence(0)]
    table = table_with({(2, destination): (0, source)})
    result = murnau.run(interleave(beams), coefs, {0: table})
    return [output(result, beam)[SETTLE:SETTLE + 512] for beam in range(BEAMS)]


def routed_cleanly(received, destination):
    levels = spectrum_db(received[2])
    peak = int(np.argmax(levels))
    others = np.delete(levels, peak)
    quiet = all(not np.any(received[beam]) for beam in (0, 1, 3))
    return peak == 16 * destination and others.max() < -30.0 and quiet


ROUTES = [(5, 12), (3, 8), (8, 3), (0, 31), (17, 2), (1, 1), (16, 0), (30, 15)]


@pytest.mark.parametrize("source, destination", ROUTES)
def test_routing_moves_a_subchannel(coefs, source, destination):
    received = route_tone(coefs, source, destination)
    assert routed_cleanly(received, destination)
    assert np.sqrt(np.mean(np.abs(received[2]) ** 2)) > 0.5 * 1500


@pytest.mark.parametrize("source, destination", [(3, 8), (17, 2), (1, 30)])
def test_routing_needs_the_analysis_rotation(coefs, monkeypatch, source, destination):
    monkeypatch.setattr(murnau, "analysis_rotation", lambda words, block: list(words))
    assert not routed_cleanly(route_tone(coefs, source, destination), destination)


@pytest.mark.parametrize("source, destination", [(8, 3), (2, 17)])
def test_routing_needs_the_synthesis_rotation(coefs, monkeypatch, source, destination):
    monkeypatch.setattr(murnau, "synthesis_rotation", lambda words, block: list(words))
    assert not routed_cleanly(route_tone(coefs, source, destination), destination)


@pytest.mark.parametrize("source, destination", [(3, 9), (4, 10)])
def test_routing_survives_without_both_rotations_for_equal_parity(coefs, monkeypatch, source, destination):
    # the two sign alternations cancel when source and destination have the same parity
    monkeypatch.setattr(murnau, "analysis_rotation", lambda words, block: list(words))
    monkeypatch.setattr(murnau, "synthesis_rotation", lambda words, block: list(words))
    assert routed_cleanly(route_tone(coefs, source, destination), destination)


def test_disabled_entries_read_zero(coefs):
    rng = np.random.default_rng(13)
    samples = interleave([noise(rng, 8 * FRAME, 1000.0) for _ in range(BEAMS)])
    table = [entry & 0x7F for entry in murnau.identity_table()]
    result = murnau.run(samples, coefs, {0: table})
    assert all(word == (0, 0) for beam in range(BEAMS) for word in result.y[beam])
    assert any(word != (0, 0) for words in result.X.values() for word in words)


def test_table_applies_from_its_first_frame(coefs):
    rng = np.random.default_rng(14)
    samples = interleave([noise(rng, 12 * FRAME) for _ in range(BEAMS)])
    off = [0] * (BEAMS * SUBCHANNELS)
    steady = murnau.run(samples, coefs, {0: murnau.identity_table()})
    swapped = murnau.run(samples, coefs, {0: murnau.identity_table(), 6: off, 9: murnau.identity_table()})
    for beam in range(BEAMS):
        # the ring still holds seven earlier blocks when frame 6 starts at block 24, so silence begins at block 31
        assert swapped.y[beam][:16 * 24] == steady.y[beam][:16 * 24]
        assert swapped.y[beam][16 * 24:16 * 25] != steady.y[beam][16 * 24:16 * 25]
        assert swapped.y[beam][16 * 31:16 * 36] == [(0, 0)] * (16 * 5)
        assert swapped.Y[beam, 36] == steady.Y[beam, 36]
    assert all(swapped.Y[beam, block] == [(0, 0)] * SUBCHANNELS for beam in range(BEAMS) for block in range(24, 36))


def test_frames_read_the_previous_frame(coefs):
    rng = np.random.default_rng(15)
    samples = interleave([noise(rng, 6 * FRAME, 1000.0) for _ in range(BEAMS)])
    table = table_with({(1, k): (3, (k + 7) % SUBCHANNELS) for k in range(SUBCHANNELS)})
    result = murnau.run(samples, coefs, {0: table})
    for block in range(4):
        assert result.Y[1, block] == [(0, 0)] * SUBCHANNELS
    for block in range(4, result.blocks[1]):
        source = [result.X[3, block - 4][(k + 7) % SUBCHANNELS] for k in range(SUBCHANNELS)]
        assert result.Y[1, block] == murnau.synthesis_rotation(source, block)
        assert result.v[1, block] == murnau.fft32(result.Y[1, block], inverse=True)
    assert all(result.Y[beam, block] == [(0, 0)] * SUBCHANNELS
               for beam in (0, 2, 3) for block in range(result.blocks[beam]))
