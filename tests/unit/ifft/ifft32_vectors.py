#!/usr/bin/env python3
# Short IFFT unit test vectors

import argparse
import pathlib
import random
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

import fcrx  # noqa: E402

MOST_NEGATIVE = -32768
EXTREMES = (-32768, -32767, -1, 0, 1, 32766, 32767)


def uniform(generator, size, limit):
    return [(generator.randint(-limit - 1, limit), generator.randint(-limit - 1, limit)) for _ in range(size)]


def extremes(generator, size):
    return [(generator.choice(EXTREMES), generator.choice(EXTREMES)) for _ in range(size)]


def impulse(size, position, value):
    samples = [(0, 0)] * size
    samples[position] = value
    return samples


def make_subbands(generator):
    subbands = []

    # single bins, constants and full-scale corners, the two sizes interleaved
    for size in (32, 16, 16, 32, 16, 32, 32, 16, 16, 16, 32, 32, 32, 16):
        shapes = [
            impulse(size, 0, (32767, 0)),
            impulse(size, 1, (0, -32768)),
            impulse(size, size - 1, (-32768, 32767)),
            impulse(size, 3 * size // 4 + 1, (12345, -23456)),
            [(32767, 32767)] * size,
            [(-32768, -32768)] * size,
            [(-32768, 32767) if n % 2 else (32767, -32768) for n in range(size)],
        ]
        subbands.append((size, shapes[len(subbands) % len(shapes)]))

    # a run of the short size, whose context queue fills deepest, then the long size
    for size in [16] * 8 + [32] * 4:
        subbands.append((size, uniform(generator, size, 32767)))

    # random data, mixed sizes
    for _ in range(60):
        size = generator.choice((16, 32))
        kind = generator.randrange(4)
        if kind == 0:
            samples = uniform(generator, size, 32767)
        elif kind == 1:
            samples = extremes(generator, size)
        elif kind == 2:
            samples = uniform(generator, size, generator.choice((255, 1023, 4095)))
        else:
            samples = uniform(generator, size, 16383)
        subbands.append((size, samples))
    return subbands


def kept_beats(size, samples, antenna, context):
    re = np.array([s[0] for s in samples], dtype=np.int64)
    im = np.array([s[1] for s in samples], dtype=np.int64)
    y_re, y_im = fcrx.ifft_natural(re, im)
    return fcrx.egress_beats(y_re[size // 4:], y_im[size // 4:], antenna, context)


def rotation_corners(size, samples):
    # count -32768 on the imaginary input of each +j rotation, the adders' special carry case
    re = np.array([s[0] for s in samples], dtype=np.int64)
    im = np.array([s[1] for s in samples], dtype=np.int64)
    first = 0
    if size == 32:
        re, im = fcrx.radix2_stage(re, im, 16, False)
        first = int(np.sum(im[24:] == MOST_NEGATIVE))
        re, im = fcrx.radix22_pair(re, im, 32, +1, False)
        re, im = fcrx.pair_twiddle(re, im, 32, +1)
    else:
        re, im = fcrx.radix2_stage(re, im, 8, False)
        re, im = fcrx.radix2_twiddle(re, im, 16, +1)
    re, im = fcrx.radix2_stage(re, im, 4, False)
    positions = np.arange(size) % 8
    second = int(np.sum((im == MOST_NEGATIVE) & (positions >= 6)))
    return first, second


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)
    arguments.folder.mkdir(parents=True, exist_ok=True)

    subbands = make_subbands(generator)
    print(f"ifft32 vectors: {len(subbands)} subbands, seed {arguments.seed}")

    # The first subbands stream back to back with run held high; later ones get gaps and stalls.
    schedule = []
    for index, (size, _) in enumerate(subbands):
        stall = 0 if index < 36 else 1
        gap = 0 if index < 36 else generator.choice((0, 0, 0, 0, 1, 2, 5, 15, 16, 17, 40))
        schedule.append((stall, int(size == 32), generator.randrange(4), generator.randrange(32), gap))

    inputs = 0
    beats = 0
    corners = [0, 0, 0]
    with open(arguments.folder / "input.hex", "w") as input_file, \
            open(arguments.folder / "expected.hex", "w") as expected_file:
        for (size, samples), (_, _, antenna, context, _) in zip(subbands, schedule):
            for re, im in samples:
                input_file.write(f"{fcrx.pack(re, im):08x}\n")
                inputs += 1
            for beat in kept_beats(size, samples, antenna, context):
                expected_file.write(f"{fcrx.beat_word(beat):010x}\n")
                beats += 1
            first, second = rotation_corners(size, samples)
            corners[0] += first
            corners[1 if size == 32 else 2] += second

    with open(arguments.folder / "schedule.hex", "w") as handle:
        for stall, size32, antenna, context, gap in schedule:
            handle.write(f"{(stall << 24) | (size32 << 23) | (antenna << 21) | (context << 16) | gap:07x}\n")

    with open(arguments.folder / "count.hex", "w") as handle:
        for value in (len(subbands), inputs, beats):
            handle.write(f"{value:08x}\n")

    print(f"  {inputs} input samples, {beats} expected beats")
    print(f"  -32768 into +j: span 8 {corners[0]}, span 2 (32 points) {corners[1]}, span 2 (16 points) {corners[2]}")
    if min(corners) == 0:
        sys.exit("ifft32 vectors: a +j corner case is not covered, change the seed or the data")
    print(f"wrote {arguments.folder}")


if __name__ == "__main__":
    main()
