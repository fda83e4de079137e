"""Random stimulus and expected output for the fft32 unit testbench."""

import argparse
import math
import random
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

import fft_reference
from model import murnau

TAG_WIDTH = 8
# idle cycles before a transform that is cut by a reset, longer than the latency
RESET_CLEARANCE = 120


def sample_transform(rng):
    kind = rng.choices(
        ["uniform", "extreme", "mixed", "small", "impulse", "tone", "constant"],
        weights=[30, 20, 15, 10, 8, 12, 5],
    )[0]
    full = (-32768, 32767)
    if kind == "uniform":
        words = [(rng.randint(*full), rng.randint(*full)) for _ in range(32)]
    elif kind == "extreme":
        words = [(rng.choice(full), rng.choice(full)) for _ in range(32)]
    elif kind == "mixed":
        pick = lambda: rng.choice(full) if rng.random() < 0.6 else rng.randint(*full)
        words = [(pick(), pick()) for _ in range(32)]
    elif kind == "small":
        words = [(rng.randint(-64, 64), rng.randint(-64, 64)) for _ in range(32)]
    elif kind == "impulse":
        words = [(0, 0)] * 32
        words[rng.randrange(32)] = (rng.choice(full), rng.choice(full))
    elif kind == "tone":
        amplitude = rng.uniform(0.0, 1.5) * 32768
        bin_ = rng.uniform(0, 32)
        phase = rng.uniform(0, 2 * math.pi)
        clip = lambda v: max(-32768, min(32767, round(v)))
        words = [
            (
                clip(amplitude * math.cos(2 * math.pi * bin_ * n / 32 + phase)),
                clip(amplitude * math.sin(2 * math.pi * bin_ * n / 32 + phase)),
            )
            for n in range(32)
        ]
    else:
        value = (rng.choice(full + (rng.randint(*full),)), rng.choice(full + (rng.randint(*full),)))
        words = [value] * 32
    return kind, words


def sample_gap(rng):
    roll = rng.random()
    if roll < 0.4:
        return 0
    if roll < 0.7:
        return rng.randint(1, 8)
    if roll < 0.9:
        return rng.randint(9, 60)
    return rng.randint(61, 150)


def idle_word(rng):
    """An idle cycle with junk on every input but in_valid."""
    return (1, 0, rng.randrange(32), rng.randrange(2), rng.randrange(1 << TAG_WIDTH),
            rng.randint(-32768, 32767), rng.randint(-32768, 32767))


def count_saturation(coverage):
    """Wrap the reference's sat16 to count clamps by operation and stage."""
    plain = fft_reference.sat16

    def counting(value):
        result = plain(value)
        if result != value:
            frame = sys._getframe(1)
            caller = frame.f_code.co_name
            while "stage" not in frame.f_locals:
                frame = frame.f_back
            coverage[(caller, frame.f_locals["stage"])] += 1
        return result

    fft_reference.sat16 = counting


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--transforms", type=int, default=4000)
    parser.add_argument("--resets", type=int, default=3)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    coverage = Counter()
    count_saturation(coverage)

    cut = set(rng.sample(range(10, args.transforms), args.resets))
    cycles = [(0, 0, 0, 0, 0, 0, 0)] * 4
    expected = []
    compared = 0
    slots = 0
    number = 0
    while number < args.transforms:
        # sometimes the schedule of a slot: forward, inverse, then a short gap
        pair = rng.random() < 0.25 and number + 1 < args.transforms
        for inverse in ((0, 1) if pair else (rng.randrange(2),)):
            if number in cut:
                cycles.extend(idle_word(rng) for _ in range(RESET_CLEARANCE))
            kind, words = sample_transform(rng)
            tag = rng.randrange(1 << TAG_WIDTH)
            start = len(cycles)
            for index, (real, imag) in enumerate(words):
                cycles.append((1, 1, index, inverse, tag, real, imag))
            # the model gives the expected words, and the independent reference must agree
            outputs = murnau.fft32(words, bool(inverse))
            if [tuple(word) for word in outputs] != fft_reference.fft32(words, inverse):
                sys.exit(f"model and fft_reference.py disagree on transform {number}")
            if number in cut:
                # reset while the transform is inside the unit, its words never leave
                cycles.extend(idle_word(rng) for _ in range(5))
                cycles.extend((0,) + idle_word(rng)[1:] for _ in range(3))
                cycles.extend(idle_word(rng) for _ in range(RESET_CLEARANCE))
            else:
                for position in range(32):
                    index = fft_reference.bitrev5(position)
                    real, imag = outputs[index]
                    expected.append((start + position, compared, index, inverse, tag, real, imag))
                compared += 1
            number += 1
        slots += pair
        gap = rng.randint(0, 12) if pair else sample_gap(rng)
        cycles.extend(idle_word(rng) for _ in range(gap))
    cycles.extend(idle_word(rng) for _ in range(RESET_CLEARANCE))

    args.out.mkdir(parents=True, exist_ok=True)
    with open(args.out / "stimulus.hex", "w") as stream:
        for rst_n, valid, index, inverse, tag, real, imag in cycles:
            word = (rst_n << 47) | (valid << 46) | (index << 41) | (inverse << 40) | (tag << 32)
            word |= ((real & 0xFFFF) << 16) | (imag & 0xFFFF)
            stream.write(f"{word:012x}\n")
    with open(args.out / "expected.hex", "w") as stream:
        for due, transform, index, inverse, tag, real, imag in expected:
            word = (due << 96) | (transform << 64) | (index << 48) | (inverse << 40) | (tag << 32)
            word |= ((real & 0xFFFF) << 16) | (imag & 0xFFFF)
            stream.write(f"{word:032x}\n")
    with open(args.out / "counts.txt", "w") as stream:
        stream.write(f"+cycles={len(cycles)} +words={len(expected)} +transforms={compared}\n")

    print(f"{args.transforms} transforms ({compared} compared, {args.resets} cut by a reset, "
          f"{slots} forward-inverse pairs), {len(cycles)} cycles")
    print("saturation events:", ", ".join(f"{name} after stage {stage}: {count}"
                                          for (name, stage), count in sorted(coverage.items())))
    # neg never clamps inside the transform: every rotated word is a difference, at least -32767
    needed = [("half_difference", 1), ("half_difference", 2), ("multiply", 2), ("multiply", 4)]
    missing = [f"{name} at stage {stage}" for name, stage in needed if not coverage[(name, stage)]]
    if missing:
        sys.exit("saturation never exercised: " + ", ".join(missing))


if __name__ == "__main__":
    main()
