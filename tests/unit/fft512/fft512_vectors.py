#!/usr/bin/env python3
# Long FFT unit test vectors

import argparse
import cmath
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

import fcrx  # noqa: E402

POINTS = 512


def tone(bin_number, amplitude):
    samples = []
    for n in range(POINTS):
        value = amplitude * cmath.exp(2j * math.pi * bin_number * n / POINTS)
        samples.append((fcrx.sat16(round(value.real)), fcrx.sat16(round(value.imag))))
    return samples


def extremes(generator):
    levels = (-32768, 32767, -1, 0, 1)
    return [(generator.choice(levels), generator.choice(levels)) for _ in range(POINTS)]


def uniform(generator, limit):
    return [(generator.randint(-limit - 1, limit), generator.randint(-limit - 1, limit)) for _ in range(POINTS)]


def make_blocks(generator):
    blocks = []

    # impulses and constants at full scale
    impulse = [(0, 0)] * POINTS
    blocks.append([(32767, 0)] + impulse[1:])
    blocks.append([(0, 0), (-32768, -32768)] + impulse[2:])
    blocks.append([(32767, 32767)] * POINTS)
    blocks.append([(-32768, -32768)] * POINTS)
    blocks.append([(32767, -32768) if n % 2 == 0 else (-32768, 32767) for n in range(POINTS)])

    # tones on and between bins
    for bin_number in (1, 37, 256, 511, 100.5, 3.25):
        blocks.append(tone(bin_number, 32767))
    two = [(fcrx.sat16(a[0] + b[0]), fcrx.sat16(a[1] + b[1])) for a, b in zip(tone(12, 16000), tone(300, 16000))]
    blocks.append(two)
    chirp = []
    for n in range(POINTS):
        value = 30000 * cmath.exp(1j * math.pi * n * n / POINTS)
        chirp.append((round(value.real), round(value.imag)))
    blocks.append(chirp)

    # random blocks
    for _ in range(6):
        blocks.append(uniform(generator, 32767))
    for _ in range(4):
        blocks.append(extremes(generator))
    for _ in range(2):
        blocks.append(uniform(generator, 100))
    blocks.append([(generator.randint(-32768, 32767), 0) for _ in range(POINTS)])
    return blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)
    arguments.folder.mkdir(parents=True, exist_ok=True)

    blocks = make_blocks(generator)
    print(f"fft512 vectors: {len(blocks)} blocks, seed {arguments.seed}")

    # Gaps before each block in run cycles, and whether the bench stalls during it. The first
    # blocks stream back to back at run = 1, where the bench also checks the latency.
    special_gaps = [1, 2, 3, 5, 31, 64, 127, 128, 129, 255, 256, 257, 511, 512, 513, 700]
    schedule = []
    for index in range(len(blocks)):
        if index < 4:
            gap = 0
        elif index - 4 < len(special_gaps):
            gap = special_gaps[index - 4]
        else:
            gap = generator.choice([0, 0, 1, 7, 64, 300])
        stall = 1 if index >= 8 else 0
        tag = generator.randrange(1 << 11)
        schedule.append((stall, tag, gap))

    with open(arguments.folder / "input.hex", "w") as handle:
        for block in blocks:
            for re, im in block:
                handle.write(f"{fcrx.pack(re, im):08x}\n")

    with open(arguments.folder / "expected.hex", "w") as handle:
        for number, block in enumerate(blocks):
            out_re, out_im = fcrx.fft512([s[0] for s in block], [s[1] for s in block])
            for re, im in zip(out_re.tolist(), out_im.tolist()):
                handle.write(f"{fcrx.pack(re, im):08x}\n")
            print(f"  block {number}: expected output written")

    with open(arguments.folder / "schedule.hex", "w") as handle:
        for stall, tag, gap in schedule:
            handle.write(f"{(stall << 27) | (tag << 16) | gap:07x}\n")

    with open(arguments.folder / "count.hex", "w") as handle:
        handle.write(f"{len(blocks):08x}\n")
    print(f"wrote {arguments.folder}")


if __name__ == "__main__":
    main()
