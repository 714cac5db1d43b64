#!/usr/bin/env python3
# Extractor and rotator unit test vectors

import argparse
import pathlib
import random
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

import fcrx  # noqa: E402

POINTS = 512
EXTREMES = (-32768, -32767, -1, 0, 1, 32767)

# run cycles from a subband's first bin read to the sampling of its user's delay
DELAY_LAG = 4


# Delay seen on delay_all[u] in run cycle n. The testbench computes the same hash, and drives
# other values in stalled cycles, so a delay sampled in the wrong cycle shows as a mismatch.
def delay_value(user, cycle):
    h = (user * 0x9E3779B1 + cycle * 0x85EBCA77) & 0xFFFFFFFF
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & 0xFFFFFFFF
    h ^= h >> 12
    kind = h & 7
    if kind == 0:
        return -2048
    if kind == 1:
        return 2048
    if kind == 2:
        return 0
    return ((h >> 3) % 4097) - 2048


def random_bins(generator, kind):
    if kind == "extremes":
        return [(generator.choice(EXTREMES), generator.choice(EXTREMES)) for _ in range(POINTS)]
    if kind == "small":
        return [(generator.randint(-6, 6), generator.randint(-6, 6)) for _ in range(POINTS)]
    return [(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(POINTS)]


def random_window(generator, kind):
    if kind == "ties":
        return [[generator.choice((0, 512, 1024, 1536, 2048, 3072, 4095)) for _ in range(32)] for _ in range(4)]
    if kind == "full":
        return [[4095] * 32 for _ in range(4)]
    return [[generator.randrange(4096) for _ in range(32)] for _ in range(4)]


def context_list(generator, contexts, sizes, enable_share):
    # enabled contexts with the given sizes, spread over the context numbers
    slots = sorted(generator.sample(range(contexts), len(sizes)))
    words = [0] * contexts
    for slot, size in zip(slots, sizes):
        first_bin = generator.choice([generator.randrange(POINTS), 0, 255, 256, 496, 500, 511, 480])
        words[slot] = fcrx.context_word(1, size, generator.randrange(4), generator.randrange(contexts), first_bin)

    # disabled contexts carry random fields, which the extractor must ignore
    for slot in range(contexts):
        if words[slot] == 0 and generator.random() < enable_share:
            words[slot] = fcrx.context_word(0, 32, generator.randrange(4), generator.randrange(32), generator.randrange(POINTS))
    return words


def random_sizes(generator, contexts, fill):
    sizes = []
    total = 0
    count = generator.randint(1, contexts) if not fill else contexts
    for _ in range(count):
        size = generator.choice((16, 32))
        if total + size > POINTS:
            size = 16
        if total + size > POINTS:
            break
        sizes.append(size)
        total += size
    return sizes


def make_case(name, contexts, generator):
    blocks = []

    def add(bins_kind, window_kind, sizes, gap, stall):
        blocks.append({
            "bins": random_bins(generator, bins_kind),
            "window": random_window(generator, window_kind),
            "contexts": context_list(generator, contexts, sizes, 0.5),
            "tag": generator.randrange(1 << 11),
            "gap": gap,
            "stall": stall,
        })

    if name == "random":
        for index in range(24):
            kind = generator.choice(("uniform", "uniform", "extremes", "small"))
            sizes = random_sizes(generator, contexts, generator.random() < 0.3)
            gap = 0 if index < 4 else generator.choice((0, 0, 0, 1, 3, 17, 200, 700))
            add(kind, generator.choice(("random", "ties")), sizes, gap, index >= 2)
    elif name == "full":
        # every block carries 512 bins and follows the previous one with no gap
        for index in range(16):
            sizes = [32] * 16 if index % 3 != 2 else [16, 32] * 10 + [16] * 2
            sizes = sizes[:contexts]
            while sum(sizes) < POINTS and len(sizes) < contexts:
                sizes.append(16)
            add(generator.choice(("uniform", "extremes")), "random", sizes, 0, index >= 3)
    elif name == "short":
        # every context holds 16 bins, the shortest subband, back to back
        for index in range(12):
            sizes = [16] * min(contexts, 32)
            add(generator.choice(("uniform", "small")), generator.choice(("random", "ties")), sizes, 0, index >= 2)
    elif name == "edge":
        add("uniform", "random", [32], 0, False)
        add("uniform", "random", [], 0, False)
        add("uniform", "random", [], 5, False)
        add("extremes", "full", [32, 32], 0, False)
        add("small", "ties", [16] * contexts, 0, True)
        add("uniform", "random", [], 0, True)
        add("uniform", "random", [16], 0, True)
        add("extremes", "full", random_sizes(generator, contexts, True), 1, True)
        for _ in range(8):
            add(generator.choice(("uniform", "extremes")), "random", random_sizes(generator, contexts, False),
                generator.choice((0, 2, 40, 600)), True)
    else:
        raise ValueError(name)
    return blocks


def expected_outputs(blocks, contexts):
    subbands = []
    beats = []

    # run cycle 0 shows the idle output that the FFT holds from reset
    cycle = 1
    previous_end = -1
    for number, block in enumerate(blocks):
        # the block's position p leaves the FFT in run cycle start + p
        start = cycle + block["gap"]
        cycle = start + POINTS
        read_cycle = start + POINTS
        assert read_cycle > previous_end, f"block {number} would wait for the extractor"

        bins_re = np.array([b[0] for b in block["bins"]], dtype=np.int64)
        bins_im = np.array([b[1] for b in block["bins"]], dtype=np.int64)
        antenna = block["tag"] >> 9
        start_mod512 = block["tag"] & 511
        for context, word in enumerate(block["contexts"]):
            fields = fcrx.context_fields(word)
            if not fields["enable"]:
                continue
            size = fields["size"]
            delay = delay_value(fields["user"], read_cycle + DELAY_LAG)
            re, im = fcrx.window_bins(bins_re, bins_im, fields["first_bin"], size, block["window"][fields["shape"]])
            re, im = fcrx.rotate(re, im, fcrx.rotator_phases(fields["first_bin"], size, delay, start_mod512))
            subbands.append((read_cycle, number, fields["first_bin"], size))
            for l in range(size):
                beats.append({
                    "last": int(l == size - 1),
                    "first": int(l == 0),
                    "size32": int(size == 32),
                    "antenna": antenna,
                    "context": context,
                    "data": fcrx.pack(re[l], im[l]),
                })
            read_cycle += size
        previous_end = read_cycle - 1
    return subbands, beats


def write_case(folder, blocks, contexts):
    folder.mkdir(parents=True, exist_ok=True)
    subbands, beats = expected_outputs(blocks, contexts)

    with open(folder / "sizes.hex", "w") as handle:
        for value in (len(blocks), contexts, len(subbands), len(beats)):
            handle.write(f"{value:08x}\n")

    with open(folder / "blocks.hex", "w") as handle:
        for block in blocks:
            handle.write(f"{(block['stall'] << 28) | (block['tag'] << 16) | block['gap']:08x}\n")

    with open(folder / "bins.hex", "w") as handle:
        for block in blocks:
            for re, im in block["bins"]:
                handle.write(f"{fcrx.pack(re, im):08x}\n")

    with open(folder / "contexts.hex", "w") as handle:
        for block in blocks:
            for word in block["contexts"]:
                fields = fcrx.context_fields(word)
                packed = (fields["enable"] | (int(fields["size"] == 32) << 1) | (fields["shape"] << 2)
                          | (fields["user"] << 4) | (fields["first_bin"] << 9))
                handle.write(f"{packed:05x}\n")

    with open(folder / "window.hex", "w") as handle:
        for block in blocks:
            for shape in range(4):
                for weight in block["window"][shape]:
                    handle.write(f"{weight:03x}\n")

    with open(folder / "subbands.hex", "w") as handle:
        for read_cycle, number, first_bin, size in subbands:
            handle.write(f"{(read_cycle << 32) | (number << 16) | (first_bin << 6) | size:016x}\n")

    with open(folder / "expected.hex", "w") as handle:
        for beat in beats:
            word = ((beat["last"] << 41) | (beat["first"] << 40) | (beat["size32"] << 39) | (beat["antenna"] << 37)
                    | (beat["context"] << 32) | beat["data"])
            handle.write(f"{word:011x}\n")
    return subbands, beats


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--case", required=True, choices=("random", "full", "short", "edge"))
    parser.add_argument("--contexts", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed * 1000 + arguments.contexts)
    blocks = make_case(arguments.case, arguments.contexts, generator)
    subbands, beats = write_case(arguments.folder, blocks, arguments.contexts)
    print(f"extract vectors {arguments.case}: {len(blocks)} blocks, {len(subbands)} subbands, {len(beats)} beats, "
          f"{arguments.contexts} contexts, seed {arguments.seed}")
    print(f"wrote {arguments.folder}")


if __name__ == "__main__":
    main()
