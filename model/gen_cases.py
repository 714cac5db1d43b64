#!/usr/bin/env python3
# Testbench case generator

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fcrx
import window_shapes

CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
BLOCKS_PER_ANTENNA = 5
SHAPE_32 = 0
SHAPE_16 = 1
SHAPE_32_BROAD = 2


# Register writes

def window_writes(shape, name):
    return [(fcrx.ADDR_WINDOW + 4 * (32 * shape + l), weight) for l, weight in enumerate(window_shapes.table(name))]


def gain_write(kp_shift, ki_shift):
    return [(fcrx.ADDR_LOOP_GAIN, (ki_shift << 8) | kp_shift)]


def delay_writes(delays):
    return [(fcrx.ADDR_LOOP_DELAY + 4 * user, delay & 0x1FFF) for user, delay in enumerate(delays)]


def context_writes(contexts, count=16):
    # contexts: list of (first_bin, size, shape, user); None leaves the context disabled
    writes = []
    for index in range(count):
        entry = contexts[index] if index < len(contexts) else None
        word = 0 if entry is None else fcrx.context_word(1, entry[1], entry[2], entry[3], entry[0])
        writes.append((fcrx.ADDR_CONTEXT_SHADOW + 4 * index, word))
    return writes


def commit_write():
    return [(fcrx.ADDR_CONTROL, 1)]


def standard_windows():
    return window_writes(SHAPE_32, "prolate32") + window_writes(SHAPE_16, "prolate16")


# Ingress

def ingress_samples():
    return fcrx.block_start(fcrx.ANTENNAS - 1, BLOCKS_PER_ANTENNA - 1) + fcrx.BLOCK


def multitone(seed, tones, amplitude, noise):
    # draw from the standard library generator so that the data never depends on the NumPy release
    generator = random.Random(seed)
    count = ingress_samples()
    antennas = []
    for _ in range(fcrx.ANTENNAS):
        plan = [(generator.uniform(0.0, 512.0), generator.uniform(0.5, 1.0) * amplitude,
                 generator.uniform(0.0, 2.0 * math.pi)) for _ in range(tones)]
        samples = []
        for t in range(count):
            re = generator.gauss(0.0, noise)
            im = generator.gauss(0.0, noise)
            for frequency, level, phase in plan:
                angle = 2.0 * math.pi * frequency * t / 512.0 + phase
                re += level * math.cos(angle)
                im += level * math.sin(angle)
            samples.append((fcrx.sat16(round(re)), fcrx.sat16(round(im))))
        antennas.append(samples)
    return antennas


def add_tone(antennas, frequency_bin, amplitude):
    # on-bin tone on every antenna, with the sum saturated
    result = []
    for antenna, samples in enumerate(antennas):
        row = []
        for t, (re, im) in enumerate(samples):
            angle = 2.0 * math.pi * frequency_bin * t / 512.0 + 0.3 + antenna
            row.append((fcrx.sat16(re + round(amplitude * math.cos(angle))),
                        fcrx.sat16(im + round(amplitude * math.sin(angle)))))
        result.append(row)
    return result


def interleave(antennas):
    beats = []
    for n in range(len(antennas[0])):
        for antenna in range(fcrx.ANTENNAS):
            re, im = antennas[antenna][n]
            beats.append((fcrx.pack(re, im), int(antenna == fcrx.ANTENNAS - 1)))
    return beats


# Cases

def case_workload():
    users = [(7 * c + 3) % 16 for c in range(16)]
    delays = [-2048, -1500, -1024, -701, -333, -64, -1, 0, 1, 77, 512, 999, 1024, 1536, 2000, 2048]
    contexts = [((32 * c + 16) % 512, 32, SHAPE_32, users[c]) for c in range(16)]
    setup = standard_windows() + gain_write(4, 8) + delay_writes(delays) + context_writes(contexts) + commit_write()
    return {"setup": setup, "ingress": interleave(multitone(101, 8, 3500.0, 1800.0))}


def case_delays():
    # Users 4 and 5 have delays at which the rotator's real product lands exactly on a rounding tie or one LSB
    # from it, in blocks 0, 1 and 3, so that a lost low bit of that product changes the output. A search of
    # the model over every delay found them, for this ingress only.
    delays = [0, -2048, 0, 2048, -886, -1442] + [0] * 10
    contexts = [
        (40, 32, SHAPE_32, 1),
        (72, 16, SHAPE_16, 2),
        (88, 32, SHAPE_32, 3),
        (120, 16, SHAPE_16, 1),
        (200, 32, SHAPE_32, 2),
        (300, 32, SHAPE_32, 1),
        (332, 16, SHAPE_16, 3),
        (348, 16, SHAPE_16, 2),
        (364, 32, SHAPE_32, 3),
        (496, 32, SHAPE_32, 3),
        (504, 16, SHAPE_16, 1),
        (488, 32, SHAPE_32, 2),
        (156, 32, SHAPE_32, 4),
        (440, 32, SHAPE_32, 5),
    ]
    setup = standard_windows() + delay_writes(delays) + context_writes(contexts) + commit_write()

    # Add a tone of 22000 on bin 172, inside context 12. Bins 128 to 191 pass the -j twiddle of the FFT's 8-point
    # stage, and only a value above 16384 there shows the twiddle's last bit. About 3% of the samples saturate.
    antennas = add_tone(multitone(202, 10, 4000.0, 1000.0), 172, 22000.0)
    return {"setup": setup, "ingress": interleave(antennas)}


ERRORS_CONTEXTS = [
    (8, 32, SHAPE_32, 0),
    (40, 16, SHAPE_16, 1),
    (56, 32, SHAPE_32, 2),
    (200, 16, SHAPE_16, 3),
    (260, 32, SHAPE_32, 4),
    (300, 32, SHAPE_32, 5),
    (400, 16, SHAPE_16, 0),
    (490, 32, SHAPE_32, 4),
]


def error_word(user, value):
    return ((user & 0x1F) << 19) | (value & 0xFFFF)


def case_errors():
    per_block = len(ERRORS_CONTEXTS)
    delays = [0, 100, -100, 500, -500, 1000] + [0] * 10
    setup = (standard_windows() + gain_write(2, 6) + delay_writes(delays)
             + context_writes(ERRORS_CONTEXTS) + commit_write())

    def extraction(block, context):
        return per_block * block + context

    events = []

    # A,A then A,B,A then A,B,C,A in consecutive cycles, each before a subband of A
    events += [(extraction(4, 0), 9, error_word(0, 40)), (extraction(4, 0), 8, error_word(0, 40))]
    events += [(extraction(4, 1), 10 - i, error_word(user, value))
               for i, (user, value) in enumerate([(1, 60), (2, -30), (1, 60)])]
    events += [(extraction(4, 2), 11 - i, error_word(user, value))
               for i, (user, value) in enumerate([(2, -80), (3, 25), (4, -45), (2, -80)])]

    # offsets 0..8 before subbands of user 0 (contexts 0 and 6)
    slots = [extraction(block, context) for block in range(5, 10) for context in (0, 6)]
    for offset in range(9):
        events.append((slots[offset], offset, error_word(0, (-1) ** offset * (36 + 4 * offset))))

    # out-of-range users, whose low four bits name users in use
    events += [(extraction(10, 0), 5, error_word(16, 20000)), (extraction(10, 0), 4, error_word(20, -20000)),
               (extraction(10, 0), 3, error_word(31, 12345))]

    # drive user 5 into +2048 and user 2 into -2048
    events += [(extraction(12, 5), 15 - i, error_word(5, 32767)) for i in range(10)]
    events += [(extraction(13, 2), 15 - i, error_word(2, -32768)) for i in range(10)]

    # drive both loops across to the other limit, then back into range
    events += [(extraction(15, 5), 15 - i, error_word(5, -32768)) for i in range(8)]
    events += [(extraction(15, 2), 15 - i, error_word(2, 32767)) for i in range(8)]
    events += [(extraction(16, 5), 7, error_word(5, 8192)), (extraction(16, 2), 7, error_word(2, -8192))]

    events.sort(key=lambda event: (event[0], -event[1]))
    assert all(event[0] >= extraction(4, 0) for event in events)
    return {"setup": setup, "ingress": interleave(multitone(303, 8, 3000.0, 1200.0)), "errors": events}


def case_commit():
    delays = [(-2048 + 273 * u) for u in range(16)]
    contexts_a = [(32 * c, 32, SHAPE_32, (3 * c + 1) % 16) for c in range(16)]
    sizes_b = [16, 32, 16, 32, 32, 16, 16, 32, 32, 16, 32, 16]
    contexts_b = []
    first_bin = 100
    for c, size in enumerate(sizes_b):
        contexts_b.append((first_bin % 512, size, SHAPE_32 if size == 32 else SHAPE_16, (5 * c + 2) % 16))
        first_bin += size + 9
    setup = standard_windows() + delay_writes(delays) + context_writes(contexts_a) + commit_write()
    setup_b = context_writes(contexts_b) + commit_write()
    return {"setup": setup, "setup_b": setup_b, "ingress": interleave(multitone(404, 8, 3000.0, 1500.0))}


def case_window():
    delays = [(-1800 + 240 * u) for u in range(16)]
    contexts_a = [
        (16, 32, SHAPE_32, 0),
        (48, 16, SHAPE_16, 1),
        (120, 32, SHAPE_32, 2),
        (230, 32, SHAPE_32, 3),
        (262, 16, SHAPE_16, 4),
        (330, 32, SHAPE_32, 5),
        (420, 16, SHAPE_16, 6),
        (500, 32, SHAPE_32, 7),
    ]
    contexts_b = [(k0, size, SHAPE_32_BROAD if shape == SHAPE_32 else shape, user)
                  for k0, size, shape, user in contexts_a]
    setup = standard_windows() + delay_writes(delays) + context_writes(contexts_a) + commit_write()
    setup_b = window_writes(SHAPE_32_BROAD, "prolate32_broad") + context_writes(contexts_b) + commit_write()
    return {"setup": setup, "setup_b": setup_b, "ingress": interleave(multitone(505, 8, 3000.0, 1500.0))}


def case_over512():
    delays = [(1900 - 250 * u) for u in range(16)]
    contexts_a = [(64 * c + 8, 32, SHAPE_32, 2 * c) for c in range(8)]
    contexts_b = [(32 * c, 32, SHAPE_32, c) for c in range(16)] + [(100, 16, SHAPE_16, 3)]
    setup = standard_windows() + delay_writes(delays) + context_writes(contexts_a, 17) + commit_write()
    setup_b = context_writes(contexts_b, 17) + commit_write()
    return {"setup": setup, "setup_b": setup_b, "ingress": interleave(multitone(606, 8, 3000.0, 1500.0)),
            "num_contexts": 17}


def case_workload32():
    # 32 users on 16-bin subbands that tile the block, each with its own delay from -2048 to +300, the range of the
    # 16-bin shape
    users = [(7 * c + 3) % 32 for c in range(32)]
    delays = [-2048 + (2348 * u) // 31 for u in range(32)]
    contexts = [((16 * c + 8) % 512, 16, SHAPE_16, users[c]) for c in range(32)]
    assert sorted((k0 + l) % 512 for k0, size, _, _ in contexts for l in range(size)) == list(range(512))
    assert sorted(users) == list(range(32)) and min(delays) == -2048 and max(delays) == 300
    setup = (standard_windows() + gain_write(4, 8) + delay_writes(delays) + context_writes(contexts, 32)
             + commit_write())
    return {"setup": setup, "ingress": interleave(multitone(707, 12, 3000.0, 1800.0)), "num_contexts": 32}


CASES = {
    "workload": case_workload,
    "delays": case_delays,
    "errors": case_errors,
    "commit": case_commit,
    "window": case_window,
    "over512": case_over512,
    "workload32": case_workload32,
}


# Expected output

def simulate(writes, ingress, errors, num_contexts):
    receiver = fcrx.Receiver(num_contexts)
    for address, data in writes:
        receiver.write(address, data)
    beats = receiver.run(ingress, errors)
    return receiver, beats


def build(name):
    case = CASES[name]()
    num_contexts = case.get("num_contexts", 16)
    errors = case.get("errors", [])
    receiver, expected = simulate(case["setup"], case["ingress"], errors, num_contexts)
    case["expected"] = expected
    case["extractions"] = receiver.extractions
    if "setup_b" in case:
        receiver_b, expected_b = simulate(case["setup"] + case["setup_b"], case["ingress"], errors, num_contexts)
        case["expected_b"] = expected_b
        case["refused_b"] = receiver_b.commit_refused
    return case


# Files

def write_lines(path, lines, digits):
    with open(path, "w") as handle:
        if not lines:
            handle.write("0" * digits + "\n")
        for value in lines:
            handle.write(f"{value:0{digits}x}\n")


def write_case(directory, case):
    os.makedirs(directory, exist_ok=True)
    setup = [(address << 32) | data for address, data in case["setup"]]
    ingress = [word for word, _ in case["ingress"]]
    errors = [(x << 32) | (offset << 24) | data for x, offset, data in case.get("errors", [])]
    expected = [fcrx.beat_word(beat) for beat in case["expected"]]
    write_lines(os.path.join(directory, "sizes.hex"), [len(setup), len(ingress), len(errors), len(expected)], 8)
    write_lines(os.path.join(directory, "setup.hex"), setup, 11)
    write_lines(os.path.join(directory, "ingress.hex"), ingress, 8)
    write_lines(os.path.join(directory, "errors.hex"), errors, 12)
    write_lines(os.path.join(directory, "expected.hex"), expected, 10)
    if "setup_b" in case:
        setup_b = [(address << 32) | data for address, data in case["setup_b"]]
        expected_b = [fcrx.beat_word(beat) for beat in case["expected_b"]]
        write_lines(os.path.join(directory, "sizes_b.hex"),
                    [len(setup_b), len(ingress), len(errors), len(expected_b)], 8)
        write_lines(os.path.join(directory, "setup_b.hex"), setup_b, 11)
        write_lines(os.path.join(directory, "expected_b.hex"), expected_b, 10)


README = """\
Testbench cases, generated by model/gen_cases.py, do not edit.
Regenerate with: python3 model/gen_cases.py

Every case folder holds the files of the specification's testbench file format
(sizes.hex, setup.hex, ingress.hex, errors.hex, expected.hex). A file whose
count is zero holds one line of zeros, so that $readmemh always finds data.

Cases with a second configuration (commit, window, over512) also hold
setup_b.hex, the register writes that the testbench makes during traffic, in
the format of setup.hex, and expected_b.hex, the output of the whole run under
configuration B. sizes_b.hex has the four counts of sizes.hex in the same
order: writes in setup_b.hex, ingress beats, error events, beats in
expected_b.hex.

The sustained-rate and back-pressure runs reuse the workload case. They change
only the valid and ready patterns, so the expected output is the same.

The window case writes 32 WINDOW entries during traffic. Its configurations
use at most 256 bins per block, so that the extractor is idle for part of
every block and each write is applied soon. A WINDOW write that is answered
SLVERR (WINDOW_PENDING still set) must be repeated.

The over512 case needs NUM_CONTEXTS of 17 or more, because 16 contexts of at
most 32 bins can never exceed 512 bins. Its setup writes 17 contexts.
Configuration B (528 bins) is refused, so expected_b.hex equals expected.hex.
With 16 contexts the writes to context 16 are answered SLVERR and the commit
of the 512 bins left is never made. With 32 contexts the commit is made and
refused.

The delays case adds a tone of 22000 on bin 172 to its multitone signal, and
two contexts whose delays put rotator products on rounding ties. A change to
its ingress, contexts or delays moves those ties, and the two delays must then
be found again with the model.

The errors case places error words of users 16, 20 and 31. No context uses
these users, so the output is the same whether the build drops them
(NUM_CONTEXTS = 16) or steers their loops (NUM_CONTEXTS = 32).

The workload32 case is the sustained workload of the 32-context build: 32
contexts of 16 bins with shape 1 (prolate16), first bins 8, 24, ... 504, so
that every block's 512 bins are read once and context 31 wraps past bin 511.
Context c has user (7c + 3) mod 32, and user u has the delay
-2048 + floor(2348u / 31), from -2048 (user 0) to +300 (user 31), the range
in which the 16-bin shape meets the limit on wrapped energy. It needs
NUM_CONTEXTS = 32.

Case       blocks  extractions  setup  setup_b  ingress  errors  expected  expected_b
{table}
"""


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--out", default=CASES_DIR, help="folder that receives one folder per case")
    parser.add_argument("cases", nargs="*", default=list(CASES), help="cases to write (default: all)")
    arguments = parser.parse_args()

    rows = []
    for name in arguments.cases:
        print(f"generating {name}", flush=True)
        case = build(name)
        if name == "over512":
            assert case["refused_b"] and case["expected_b"] == case["expected"]
        write_case(os.path.join(arguments.out, name), case)
        blocks = fcrx.ANTENNAS * BLOCKS_PER_ANTENNA
        rows.append(f"{name:<10} {blocks:>6}  {case['extractions']:>11}  {len(case['setup']):>5}  "
                    f"{len(case.get('setup_b', [])):>7}  {len(case['ingress']):>7}  {len(case.get('errors', [])):>6}  "
                    f"{len(case['expected']):>8}  {len(case.get('expected_b', [])):>10}")
        print("  " + rows[-1], flush=True)

    if set(arguments.cases) == set(CASES):
        with open(os.path.join(arguments.out, "README.txt"), "w") as handle:
            handle.write(README.format(table="\n".join(rows)))
    print(f"wrote {len(rows)} cases to {arguments.out}")


if __name__ == "__main__":
    main()
