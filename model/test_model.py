#!/usr/bin/env python3
# Reference model self-checks

import os
import sys
import tempfile
import time
import traceback

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np

import fcrx
import gen_cases
import window_shapes

# Error bounds, in LSB of one component
FFT_MAX_ERROR = 3.0
FFT_RMS_ERROR = 0.6
FFT_TONE_ERROR = 5.0
IFFT_MAX_ERROR = 4.0
IFFT_RMS_ERROR = 0.8
TONE_RELATIVE_ERROR = np.pi / 2048
TONE_FLOOR_ERROR = 4.0

# Kept samples against the linear convolution: error energy at every kept
# position relative to the reference energy there. The window limit is 40 dB;
# 3 dB more covers the fixed-point rounding and the spread of a finite record.
CONVOLUTION_LIMIT_DB = -37.0

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def disc_samples(rng, shape, radius):
    magnitude = radius * np.sqrt(rng.random(shape))
    angle = 2.0 * np.pi * rng.random(shape)
    x = np.round(magnitude * np.exp(1j * angle))
    return x.real.astype(np.int64), x.imag.astype(np.int64)


# Primitives

@check
def primitives():
    assert fcrx.sat16(40000) == 32767 and fcrx.sat16(-40000) == -32768 and fcrx.sat16(5) == 5
    for value in range(-70, 71):
        for shift in (1, 2, 3, 11, 15):
            result = fcrx.rhe(value, shift)
            exact = value / 2 ** shift
            assert abs(result - exact) <= 0.5, (value, shift)
            if abs(result - exact) == 0.5:
                assert result % 2 == 0, (value, shift)
    values = np.arange(-1000, 1001, dtype=np.int64)
    assert all(int(a) == fcrx.rhe(int(v), 3) for a, v in zip(fcrx.rhe(values, 3), values))
    assert [fcrx.rhe(v, 1) for v in (-3, -1, 1, 3, 5)] == [-2, 0, 0, 2, 2]
    assert fcrx.mulj(-32768, 7) == (7, 32767) and fcrx.mulpj(7, -32768) == (32767, 7)
    assert fcrx.mulj(3, -4) == (-4, -3) and fcrx.mulpj(3, -4) == (4, 3)
    assert fcrx.cmul15(16384, 0, 32767, 0) == (16384, 0)
    assert fcrx.cmul15(16385, 0, 32767, 0) == (16384, 0)
    assert fcrx.cmul15(-32768, -32768, 23170, 23170) == (0, -32768)
    assert fcrx.twiddle(512, 0, -1) == (32767, 0)
    assert fcrx.twiddle(4, 1, -1) == (0, -32767) and fcrx.twiddle(4, 1, +1) == (0, 32767)
    assert fcrx.unpack(fcrx.pack(-2, 3)) == (-2, 3) and fcrx.pack(-1, 0) == 0x0000FFFF


@check
def phase_table():
    assert fcrx.QUARTER_SINE[0] == 0 and fcrx.QUARTER_SINE[512] == 32767 and len(fcrx.QUARTER_SINE) == 513
    worst = 0.0
    for phase in range(0, 65536, 7):
        c, s = fcrx.phase_twiddle(phase)
        angle = 2.0 * np.pi * (((phase + 16) % 65536) >> 5) / 2048.0
        worst = max(worst, abs(c - 32767 * np.cos(angle)), abs(s - 32767 * np.sin(angle)))
        # the index rounds the phase to the nearest of 2048 steps
        error = (phase - 32 * (((phase + 16) % 65536) >> 5) + 32768) % 65536 - 32768
        assert -16 <= error < 16, phase
    assert worst <= 0.5 + 1e-9, worst


# Transforms

@check
def fft512_against_numpy():
    rng = np.random.default_rng(11)
    re, im = disc_samples(rng, (64, 512), 32767)
    bins_re, bins_im = fcrx.fft512_bins(re, im)
    error = (bins_re + 1j * bins_im) - np.fft.fft(re + 1j * im, axis=-1) / 512
    largest = max(np.abs(error.real).max(), np.abs(error.imag).max())
    rms = np.sqrt(np.mean(np.abs(error) ** 2) / 2)
    print(f"    random disc input: max {largest:.2f} LSB, rms {rms:.3f} LSB")
    assert largest <= FFT_MAX_ERROR and rms <= FFT_RMS_ERROR

    n = np.arange(512)
    tone_error = 0.0
    for k in (0, 1, 37, 255, 256, 300, 511):
        x = np.round(32000 * np.exp(2j * np.pi * k * n / 512))
        bins_re, bins_im = fcrx.fft512_bins(x.real.astype(np.int64), x.imag.astype(np.int64))
        error = (bins_re + 1j * bins_im) - np.fft.fft(x) / 512
        tone_error = max(tone_error, np.abs(error.real).max(), np.abs(error.imag).max())
    print(f"    full-scale tones: max {tone_error:.2f} LSB")
    assert tone_error <= FFT_TONE_ERROR


@check
def fft512_output_order():
    # an impulse gives a flat spectrum, a tone lands at its bit-reversed position
    re = np.zeros(512, dtype=np.int64)
    im = np.zeros(512, dtype=np.int64)
    re[0] = 30000
    out_re, out_im = fcrx.fft512(re, im)
    assert np.all(out_re == out_re[0]) and np.all(out_im == 0)
    for k in (3, 100, 257, 511):
        x = np.round(20000 * np.exp(2j * np.pi * k * np.arange(512) / 512))
        out_re, out_im = fcrx.fft512(x.real.astype(np.int64), x.imag.astype(np.int64))
        assert int(np.argmax(np.abs(out_re + 1j * out_im))) == fcrx.bitrev(k, 9)
    for m in range(256):
        assert fcrx.bitrev(2 * m, 9) == fcrx.bitrev(m, 8) and fcrx.bitrev(2 * m + 1, 9) == fcrx.bitrev(m, 8) + 256


@check
def ifft_against_numpy():
    rng = np.random.default_rng(12)
    for size in (32, 16):
        re = rng.integers(-900, 901, size=(200, size))
        im = rng.integers(-900, 901, size=(200, size))
        out_re, out_im = fcrx.ifft_natural(re, im)
        error = (out_re + 1j * out_im) - np.fft.ifft(re + 1j * im, axis=-1) * size
        largest = max(np.abs(error.real).max(), np.abs(error.imag).max())
        rms = np.sqrt(np.mean(np.abs(error) ** 2) / 2)
        print(f"    {size}-point: max {largest:.2f} LSB, rms {rms:.3f} LSB")
        assert largest <= IFFT_MAX_ERROR and rms <= IFFT_RMS_ERROR

        # natural order follows the bit-reversed positions
        positions_re, _ = fcrx.ifft32(re, im) if size == 32 else fcrx.ifft16(re, im)
        order = fcrx.BITREV5 if size == 32 else fcrx.BITREV4
        assert np.array_equal(positions_re, out_re[:, order])


# Framer and bin buffer

@check
def framer_alignment_and_grid():
    framer = fcrx.Framer()
    for word in (0x11, 0x22):
        framer.push(word, 0)
    framer.push(0x33, 1)
    count = fcrx.block_start(3, 1) + 512
    for n in range(count):
        for antenna in range(4):
            framer.push(fcrx.pack(n % 1000, antenna), int(antenna == 3))
    assert framer.tlast_errors == 0
    blocks = framer.ready_blocks()
    assert [(b["index"], b["antenna"]) for b in blocks] == [(j, a) for j in range(2) for a in range(4)]
    assert [b["start"] for b in blocks] == [-128, -32, 64, 160, 256, 352, 448, 544]
    first = blocks[0]
    assert np.all(first["re"][:128] == 0) and first["re"][128] == 0 and first["re"][129] == 1
    assert np.all(blocks[2]["im"] == 2) and blocks[2]["re"][0] == 64

    # tlast on the wrong antenna and a missing tlast each count once
    framer.push(0, 1)
    framer.push(0, 0)
    framer.push(0, 0)
    framer.push(0, 0)
    assert framer.tlast_errors == 2
    assert fcrx.framer_word_address(513) == (0, 32) and fcrx.framer_word_address(-2) == (255, 0)


@check
def bin_buffer_pairing():
    rng = np.random.default_rng(13)
    re, im = disc_samples(rng, 512, 20000)
    out_re, out_im = fcrx.fft512(re, im)
    bins_re, bins_im = fcrx.fft512_bins(re, im)
    words = fcrx.bin_buffer_words(bins_re, bins_im)
    for m in range(256):
        k = fcrx.bitrev(m, 8)
        assert words[k] & 0xFFFFFFFF == fcrx.pack(out_re[2 * m], out_im[2 * m])
        assert words[k] >> 32 == fcrx.pack(out_re[2 * m + 1], out_im[2 * m + 1])


# Rotator and loops

@check
def rotator_ramp():
    for first_bin, delay, start in ((480, 32, 0), (10, -2048, 384), (300, 2048, 160), (500, 0, 448)):
        phases = fcrx.rotator_phases(first_bin, 32, delay, start)
        signed = first_bin - 512 if first_bin >= 256 else first_bin
        step = -(8192 + 2 * delay)
        block_phase = -128 * ((first_bin * start) % 512)
        for l, phase in enumerate(phases):
            assert phase == (block_phase + step * (signed + l)) % 65536
    assert fcrx.rotator_phases(480, 16, 32, 0)[0] == (-(8192 + 64) * -32) % 65536


@check
def timing_loops():
    loops = fcrx.TimingLoops(16)
    assert (loops.kp_shift, loops.ki_shift) == (4, 8)
    loops.set_gain(0x0000)
    loops.error((3 << 19) | 100)
    assert loops.delay(3) == 100 + 100 and loops.f[3] == 100 << 11
    loops.set_delay(3, 0x1FFF)
    assert loops.delay(3) == -1 and loops.f[3] == 0
    loops.set_delay(4, 2048)
    assert loops.delay(4) == 2048
    loops.set_delay(5, 0x1000)
    assert loops.delay(5) == -4096 // 2 and loops.d[5] == -fcrx.SATD_LIMIT
    loops.set_gain(0x0602)
    for _ in range(10):
        loops.error((6 << 19) | 0x7FFF)
    assert loops.delay(6) == 2048 and loops.f[6] == fcrx.SAT24_MAX
    for _ in range(10):
        loops.error((7 << 19) | 0x8000)
    assert loops.delay(7) == -2048 and loops.f[7] == fcrx.SAT24_MIN
    assert loops.error((20 << 19) | 5) is False and loops.dropped == 1
    loops.set_gain(0x0804)
    loops.error((8 << 19) | (0x7 << 16) | 0xFFF0)
    assert loops.f[8] == fcrx.rhe(-16 << 11, 8) and loops.d[8] == fcrx.rhe(-16 << 11, 4) + loops.f[8]


@check
def error_event_rule():
    # offsets of four or more steer the subband they precede
    weights = window_shapes.table("prolate32")
    rng = np.random.default_rng(14)
    count = fcrx.block_start(3, 0) + 512
    beats = []
    samples = disc_samples(rng, (count, 4), 10000)
    for n in range(count):
        for antenna in range(4):
            beats.append((fcrx.pack(samples[0][n, antenna], samples[1][n, antenna]), int(antenna == 3)))

    def outputs(errors):
        receiver = fcrx.Receiver()
        for l, w in enumerate(weights):
            receiver.write(fcrx.ADDR_WINDOW + 4 * l, w)
        receiver.write(fcrx.ADDR_LOOP_GAIN, 0)
        receiver.write(fcrx.ADDR_CONTEXT_SHADOW, fcrx.context_word(1, 32, 0, 2, 40))
        receiver.write(fcrx.ADDR_CONTROL, 1)
        return receiver.run(beats, errors)

    plain = outputs([])
    for offset in range(16):
        moved = outputs([(1, offset, (2 << 19) | 300)])
        own = moved[24:48] != plain[24:48]
        assert moved[:24] == plain[:24] and moved[48:] != plain[48:]
        assert own == (offset >= 4), offset


@check
def window_write_near_core_reset():
    # answered OKAY: in the table after the reset; answered SLVERR: the table keeps its weight
    for take in range(-4, 3):
        receiver = fcrx.Receiver()
        receiver.write(fcrx.ADDR_WINDOW + 4 * 37, 0x123)
        receiver.write(fcrx.ADDR_CONTEXT_SHADOW, fcrx.context_word(1, 32, 1, 0, 8))
        receiver.write(fcrx.ADDR_CONTROL, 1)
        response = receiver.window_write_near_reset(fcrx.ADDR_WINDOW + 4 * 37, 0xabc, take)
        expected = "OKAY" if take <= -1 else "SLVERR"
        assert response == expected, (take, response)
        assert receiver.window[1][5] == (0xabc if response == "OKAY" else 0x123), (take, receiver.window[1][5])
        assert receiver.active == [0] * receiver.num_contexts and receiver.shadow == receiver.active
    try:
        fcrx.Receiver().window_write_near_reset(fcrx.ADDR_WINDOW, 1, 3)
    except ValueError:
        pass
    else:
        raise AssertionError("a take at C3 was accepted")


# Whole chain

def receiver_for(contexts, delays, shapes):
    receiver = fcrx.Receiver()
    for shape, weights in shapes.items():
        for l, w in enumerate(weights):
            receiver.write(fcrx.ADDR_WINDOW + 4 * (32 * shape + l), w)
    for user, delay in enumerate(delays):
        receiver.write(fcrx.ADDR_LOOP_DELAY + 4 * user, delay & 0x1FFF)
    for index, (first_bin, size, shape, user) in enumerate(contexts):
        receiver.write(fcrx.ADDR_CONTEXT_SHADOW + 4 * index, fcrx.context_word(1, size, shape, user, first_bin))
    receiver.write(fcrx.ADDR_CONTROL, 1)
    return receiver


def antenna_beats(signal):
    beats = []
    for n in range(signal.shape[1]):
        for antenna in range(4):
            value = signal[antenna, n]
            beats.append((fcrx.pack(int(value.real), int(value.imag)), int(antenna == 3)))
    return beats


@check
def chain_on_a_tone():
    blocks = 4
    count = fcrx.block_start(3, blocks - 1) + 512
    amplitude = 8000
    contexts = [(100, 32, 0, 0), (480, 32, 0, 1), (250, 16, 1, 2)]
    tones = {0: 100 + 13, 1: (480 + 20) % 512, 2: 250 + 6}
    delays = [-2048, 2048, 1000]
    shapes = {0: window_shapes.table("prolate32"), 1: window_shapes.table("prolate16")}
    worst = 0.0
    for context, (first_bin, size, _, user) in enumerate(contexts):
        t = np.arange(count)
        x = np.round(amplitude * np.exp(2j * np.pi * tones[context] * t / 512))
        signal = np.tile(x, (4, 1))
        receiver = receiver_for([contexts[context]], delays, shapes)
        beats = receiver.run(antenna_beats(signal))
        kept = size * 3 // 4
        assert len(beats) == 4 * blocks * kept
        signed = first_bin - 512 if first_bin >= 256 else first_bin
        l = (tones[context] - first_bin) % 512
        tau = 64 + delays[user] / 64
        weight = shapes[0 if size == 32 else 1][l] / 2048
        for group in range(4 * blocks):
            index, antenna = divmod(group, 4)
            start = fcrx.block_start(antenna, index)
            chunk = beats[group * kept:(group + 1) * kept]
            assert [b[1] for b in chunk] == [(antenna << 5) | 0] * kept
            assert [b[0] for b in chunk] == [0] * (kept - 1) + [1]
            if start < 0:
                continue
            for position, beat in enumerate(chunk):
                time_index = start + (position + size // 4) * 512 // size
                expected = amplitude * weight * np.exp(2j * np.pi * l * time_index / 512) \
                    * np.exp(-2j * np.pi * (signed + l) * tau / 512)
                re, im = fcrx.unpack(beat[2])
                error = max(abs(re - expected.real), abs(im - expected.imag))
                worst = max(worst, error)
                assert error <= TONE_RELATIVE_ERROR * amplitude + TONE_FLOOR_ERROR, (context, group, position, error)
    print(f"    tone of {amplitude}: max error {worst:.2f} LSB")


def convolution_error(first_bin, size, weights, delay, bulk=64.0, blocks=12, seed=21):
    # run one subband on white noise and compare every kept sample with the linear convolution
    rng = np.random.default_rng(seed)
    count = fcrx.block_start(3, blocks - 1) + 512
    noise = rng.normal(0.0, 6000.0, (4, count)) + 1j * rng.normal(0.0, 6000.0, (4, count))
    signal = np.clip(np.round(noise.real), -32768, 32767) + 1j * np.clip(np.round(noise.imag), -32768, 32767)
    receiver = receiver_for([(first_bin, size, 0, 0)], [delay], {0: weights})
    beats = receiver.run(antenna_beats(signal))

    # subband filter: one period of the window's response, centred, delayed by tau
    kept = size * 3 // 4
    signed = first_bin - 512 if first_bin >= 256 else first_bin
    tau = bulk + delay / 64.0
    lags = np.arange(-400, 400)
    shifted = lags - tau
    frequencies = signed + np.arange(size)
    response = (np.exp(2j * np.pi * np.outer(shifted, frequencies) / 512) @ (np.asarray(weights[:size]) / 2048.0)) / 512
    response[(shifted < -256) | (shifted >= 256)] = 0.0
    padded = np.concatenate([np.zeros(1024, dtype=complex), signal[0] * 0, np.zeros(1024, dtype=complex)])

    error_energy = np.zeros(kept)
    reference_energy = np.zeros(kept)
    for group in range(4 * blocks):
        index, antenna = divmod(group, 4)
        start = fcrx.block_start(antenna, index)
        padded[1024:1024 + count] = signal[antenna]
        for position in range(kept):
            time_index = start + (position + size // 4) * 512 // size
            taps = padded[1024 + time_index - lags]
            reference = np.exp(-2j * np.pi * signed * time_index / 512) * (taps @ response)
            re, im = fcrx.unpack(beats[group * kept + position][2])
            error_energy[position] += abs(re + 1j * im - reference) ** 2
            reference_energy[position] += abs(reference) ** 2
    worst = 10 * np.log10(np.max(error_energy / reference_energy))
    overall = 10 * np.log10(error_energy.sum() / reference_energy.sum())
    return worst, overall


CONVOLUTION_CASES = [
    ("prolate32", 32, 40, -2048), ("prolate32", 32, 40, 0), ("prolate32", 32, 40, 2048),
    ("prolate32", 32, 300, -2048), ("prolate32", 32, 300, 2048),
    ("prolate32", 32, 496, -2048), ("prolate32", 32, 496, 0), ("prolate32", 32, 496, 2048),
    ("prolate32_broad", 32, 130, 2048),
    ("prolate16", 16, 72, -2048), ("prolate16", 16, 72, 0), ("prolate16", 16, 504, 300),
]


@check
def kept_samples_match_convolution():
    failures = []
    for name, size, first_bin, delay in CONVOLUTION_CASES:
        worst, overall = convolution_error(first_bin, size, window_shapes.table(name), delay)
        print(f"    {name} at bin {first_bin}, delay {delay:+5d}: worst position {worst:6.2f} dB, all {overall:6.2f} dB")
        if worst > CONVOLUTION_LIMIT_DB:
            failures.append((name, first_bin, delay, worst))
    assert not failures, failures


@check
def convolution_check_detects_wrap():
    # the 16-bin shape is outside its delay range at +2048, and a reference without the bulk delay is wrong
    weights = window_shapes.table("prolate16")
    worst, _ = convolution_error(72, 16, weights, 2048)
    print(f"    prolate16 at delay +2048: worst position {worst:.2f} dB")
    assert worst > CONVOLUTION_LIMIT_DB
    worst, _ = convolution_error(40, 32, window_shapes.table("prolate32"), 0, bulk=0.0)
    print(f"    reference without bulk delay: worst position {worst:.2f} dB")
    assert worst > CONVOLUTION_LIMIT_DB


# Window shapes and cases

@check
def shapes_meet_wrap_limit():
    for name, shape in window_shapes.SHAPES.items():
        weights = window_shapes.table(name)
        assert len(weights) == 32 and all(0 <= w <= 4095 for w in weights)
        assert window_shapes.design(shape["size"], shape["half_width"]) == weights[:shape["size"]]
        figures = window_shapes.wrap_figures(weights, shape["size"])
        low, high = figures["pass_low"], figures["pass_high"]
        print(f"    {name}: worst {figures['worst'].max():.2f} dB, passes {low}..{high}")
        assert figures["pass_contiguous"]
        if shape["size"] == 32:
            assert (low, high) == (-2048, 2048)
        else:
            assert (low, high) == (-2048, 300)
    assert window_shapes.best_possible(16, 2048) > window_shapes.WRAP_LIMIT_DB


@check
def cases_are_current():
    if not os.path.isdir(gen_cases.CASES_DIR) or not os.listdir(gen_cases.CASES_DIR):
        raise AssertionError(f"no cases in {gen_cases.CASES_DIR}; run model/gen_cases.py")
    with tempfile.TemporaryDirectory() as folder:
        for name in gen_cases.CASES:
            gen_cases.write_case(os.path.join(folder, name), gen_cases.build(name))
            for file_name in sorted(os.listdir(os.path.join(folder, name))):
                with open(os.path.join(folder, name, file_name)) as fresh:
                    path = os.path.join(gen_cases.CASES_DIR, name, file_name)
                    assert os.path.exists(path), f"{path} is missing"
                    with open(path) as committed:
                        assert fresh.read() == committed.read(), f"{path} differs from the generator"


def main():
    passed = 0
    failed = 0
    for function in CHECKS:
        began = time.time()
        print(f"{function.__name__} ...", flush=True)
        try:
            function()
        except Exception:
            failed += 1
            traceback.print_exc(limit=3)
            print(f"FAIL {function.__name__}", flush=True)
            continue
        passed += 1
        print(f"ok   {function.__name__} ({time.time() - began:.1f} s)", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
