#!/usr/bin/env python3
"""Write the stimulus and expected transmit FIFO writes of the core harness cases."""

import argparse
import math
import pathlib
import random
import sys

REPOSITORY = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPOSITORY / "model"))

import murnau  # noqa: E402

FRAME_WORDS = 256
MARKER_WORD = 100
FRAMES = 12


def random_samples(rng, count, amplitude):
    return [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude)) for _ in range(count)]


def full_scale_tone(count, frequency):
    samples = []
    for index in range(count):
        angle = 2.0 * math.pi * frequency * (index // 4) + index % 4
        samples.append((max(-2048, min(2047, round(2048 * math.cos(angle)))),
                        max(-2048, min(2047, round(2048 * math.sin(angle))))))
    return samples


def fan_out_table(source_subchannel):
    """Every output subchannel of a beam takes the same source subchannel of that beam."""
    return [murnau.table_entry(1, index // 32, source_subchannel) for index in range(128)]


def random_table(rng):
    table = []
    for _ in range(128):
        enable = 0 if rng.random() < 0.125 else 1
        table.append(murnau.table_entry(enable, rng.randrange(4), rng.randrange(32)))
    return table


def stream_words(rng, samples, wrong_beam=(), wrong_marker=()):
    """Input words {frame, beam, data}, with a run of unaligned words ahead of the first marker."""
    words = []
    for index in range(MARKER_WORD):
        words.append((rng.randrange(4) << 24) | rng.randrange(1 << 24))
    for index, (i, q) in enumerate(samples):
        frame = 1 if index % FRAME_WORDS == 0 else 0
        beam = index % 4
        if index in wrong_beam:
            beam ^= 2 if index % 2 else 1
        if index in wrong_marker:
            frame ^= 1
        words.append((frame << 26) | (beam << 24) | murnau.pack_sample(i, q))
    return words


def expected_pairs(result, beam):
    samples = result.y[beam]
    pairs = []
    for index in range(0, len(samples) - 1, 2):
        frame_start = 1 if index % 64 == 0 else 0
        even = murnau.pack_sample(*samples[index])
        odd = murnau.pack_sample(*samples[index + 1])
        pairs.append((frame_start << 48) | (even << 24) | odd)
    return pairs


def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def write_expected(directory, segment, result):
    for beam in range(4):
        write_lines(directory / f"expected_{segment}_{beam}.hex", expected_pairs(result, beam), 13)


def full_scale_noise(rng, count):
    return [(rng.choice((-2048, 2047)), rng.choice((-2048, 2047))) for _ in range(count)]


def full_scale_steps(rng, count):
    """Full-scale constant stretches of random sign and length."""
    samples = []
    while len(samples) < count:
        level = (rng.choice((-2048, 2047)), rng.choice((-2048, 2047)))
        samples.extend([level] * rng.choice((256, 384, 512, 640)))
    return samples[:count]


def extreme_samples(rng, count):
    """Full-scale constant stretches of each sign between full-scale noise, three frames each."""
    samples = []
    for index in range(count):
        kind = (index // (3 * FRAME_WORDS)) % 3
        if kind == 0:
            samples.append((-2048, -2048))
        elif kind == 1:
            samples.append((2047, 2047))
        else:
            samples.extend(full_scale_noise(rng, 1))
    return samples


def negated_minimum_count(result, table):
    """Synthesis inputs of -32768 that the rotator negates (odd subchannel of an odd block)."""
    count = 0
    for (beam, block), _ in result.Y.items():
        if block % 2 == 0 or block < 4:
            continue
        for k in range(1, 32, 2):
            enable, source_beam, source_subchannel = murnau.decode_entry(table[beam * 32 + k])
            if enable:
                count += result.X[source_beam, block - 4][source_subchannel].count(-32768)
    return count


def saturated_count(result):
    return sum(1 for beam in range(4) for i, q in result.y[beam] if i in (-2048, 2047) or q in (-2048, 2047))


def arrival_cycles(count, period=4.5, gap=None, fast=None, burst=None, jitter=None):
    """Core cycle at which each input word reaches the receive FIFO."""
    cycles = []
    time = 20.0
    for word in range(count):
        cycle = int(time)
        if gap is not None and word >= gap[0]:
            cycle += gap[1]
        if jitter is not None:
            cycle += jitter.randint(-2, 2)
        if burst is not None:
            words, spacing, phase = burst
            position = word + phase
            cycle = 20 + (position // words) * spacing + position % words
        cycles.append(max(cycle, cycles[-1] if cycles else 0))
        if fast is not None and fast[0] <= word < fast[0] + fast[1]:
            time += fast[2]
        else:
            time += period
    return cycles


def make_case(root, name, rng, samples, first_table, swaps=(), reset_frame=None, timing=None, extra=None,
              coefs=None, errors=None):
    directory = root / name
    directory.mkdir(parents=True, exist_ok=True)
    coefs = coefs or murnau.prototype()
    words = stream_words(rng, samples, **(errors or {}))
    settings = {"words": len(words), "marker_word": MARKER_WORD}
    settings.update(extra or {})

    write_lines(directory / "words.hex", words, 7)
    write_lines(directory / "arrival.hex", arrival_cycles(len(words), **(timing or {})), 8)
    write_lines(directory / "coef.hex", [value & 0xFFFF for value in coefs], 4)
    write_lines(directory / "table_first.hex", first_table, 2)

    # a request while samples 96 to 191 of frame F arrive gives the table of frame F + 1
    tables = {0: first_table}
    for index, (frame, sample, table) in enumerate(swaps):
        write_lines(directory / f"table_swap_{index}.hex", table, 2)
        settings[f"swap_word_{index}"] = MARKER_WORD + FRAME_WORDS * frame + sample
        tables[frame + 1] = table

    if reset_frame is None:
        result = murnau.run(samples, coefs, tables)
        write_expected(directory, 0, result)
    else:
        # the core is reset 77 words into the frame and realigns at the next marker
        reset_word = MARKER_WORD + FRAME_WORDS * reset_frame + 77
        realign_word = MARKER_WORD + FRAME_WORDS * (reset_frame + 1)
        settings["reset_word"] = reset_word
        settings["realign_word"] = realign_word
        result = murnau.run(samples[:reset_word - MARKER_WORD], coefs, tables)
        write_expected(directory, 0, result)
        result = murnau.run(samples[realign_word - MARKER_WORD:], coefs, tables)
        write_expected(directory, 1, result)

    (directory / "settings.txt").write_text("".join(f"{key} {value}\n" for key, value in settings.items()))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", type=pathlib.Path)
    arguments = parser.parse_args()
    root = arguments.output
    count = FRAME_WORDS * FRAMES

    rng = random.Random(1)
    make_case(root, "identity", rng, random_samples(rng, count, 1500), murnau.identity_table())

    rng = random.Random(2)
    make_case(root, "permute", rng, random_samples(rng, count, 1500), random_table(rng))

    rng = random.Random(3)
    make_case(root, "swap", rng, random_samples(rng, count, 1500), random_table(rng),
              swaps=((3, 96, random_table(rng)), (7, 186, random_table(rng))))

    rng = random.Random(4)
    make_case(root, "gap", rng, random_samples(rng, count, 1500), random_table(rng),
              timing={"gap": (MARKER_WORD + FRAME_WORDS * 5 + 130, 400)})

    # a full-scale tone copied into all 32 subchannels drives the accumulators and the output into saturation
    rng = random.Random(5)
    result = make_case(root, "saturation", rng, full_scale_tone(count, 5 / 32), fan_out_table(5))
    if saturated_count(result) < 50:
        sys.exit("saturation case: the model output reaches its limits too rarely")

    rng = random.Random(6)
    make_case(root, "reset", rng, random_samples(rng, count, 1500), random_table(rng), reset_frame=4)

    # four core cycles a word is the highest rate that the slot schedule sustains, and it delays
    # slots enough that samples wait in the hold queue
    rng = random.Random(7)
    make_case(root, "fast", rng, random_samples(rng, count, 1500), random_table(rng),
              timing={"period": 4.0}, extra={"expect_hold": 1})

    # a frame at 3.5 cycles a word overruns the schedule: blocks are skipped and flagged, and a
    # core reset restores exact output
    rng = random.Random(8)
    make_case(root, "overrun", rng, random_samples(rng, count, 1500), random_table(rng), reset_frame=8,
              timing={"fast": (MARKER_WORD + FRAME_WORDS * 2, FRAME_WORDS, 3.5)}, extra={"expect_overflow": 1})

    # bursts of 16 words in 16 cycles every 72 cycles put the block ends of beams 3 and 0 into one
    # burst, so beam 0's slot waits and its next samples queue while the other beams compete for the port
    rng = random.Random(9)
    make_case(root, "burst", rng, random_samples(rng, count, 1500), random_table(rng),
              timing={"burst": (16, 72, (MARKER_WORD + 1) % 16)}, extra={"expect_hold": 1})

    # arrival jitter of two cycles either way
    rng = random.Random(10)
    make_case(root, "jitter", rng, random_samples(rng, count, 1500), random_table(rng),
              timing={"jitter": random.Random(11)})

    # the largest coefficients saturate the branch sums at both limits, a constant input gives the
    # subchannel 0 word -32768, and odd output subchannels that take it make the rotator negate it
    rng = random.Random(12)
    table = random_table(rng)
    for index in range(1, 128, 2):
        table[index] = murnau.table_entry(1, index // 32, 0)
    result = make_case(root, "extremes", rng, extreme_samples(rng, count), table, coefs=[32767] * 128)
    branch_limits = {value for words in result.u.values() for word in words for value in word} & {-32768, 32767}
    if branch_limits != {-32768, 32767} or negated_minimum_count(result, table) == 0:
        sys.exit("extremes case: the branch sums or the rotator miss their limits")

    # full-range random coefficients of both signs and full-scale noise saturate the branch sums at
    # either limit in every block
    rng = random.Random(14)
    make_case(root, "random_coefs", rng, full_scale_noise(rng, count), random_table(rng),
              coefs=[rng.randint(-32768, 32767) for _ in range(128)])

    # full-scale steps copied into all subchannels saturate the accumulators at the lower limit, and the
    # next step of the other sign brings some of those positions back into the output range
    rng = random.Random(104)
    make_case(root, "steps", rng, full_scale_steps(rng, count), fan_out_table(0))

    # wrong beam fields, a misplaced marker and a missing one are flagged, and each sample is still
    # used where the count puts it
    rng = random.Random(13)
    make_case(root, "input_errors", rng, random_samples(rng, count, 1500), random_table(rng),
              errors={"wrong_beam": (301, 1002), "wrong_marker": (513, FRAME_WORDS * 7)},
              extra={"expect_order_errors": 2, "expect_marker_errors": 2})


if __name__ == "__main__":
    main()
