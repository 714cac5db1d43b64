#!/usr/bin/env python3
# Subband window shapes and wrap measure

import os
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

WRAP_LIMIT_DB = -40.0
UNITY = 2048

# Quantized shapes, Q1.11, peak at unity. Each is a discrete prolate spheroidal
# sequence that concentrates the subband filter's response within the given
# half-width (in input samples) of its centre.
SHAPES = {
    "prolate32": {
        "size": 32,
        "half_width": 32.5,
        "weights": [50, 101, 174, 271, 392, 537, 702, 885, 1078, 1274, 1464, 1641, 1795, 1918, 2004, 2048,
                    2048, 2004, 1918, 1795, 1641, 1464, 1274, 1078, 885, 702, 537, 392, 271, 174, 101, 50],
    },
    "prolate32_broad": {
        "size": 32,
        "half_width": 30.5,
        "weights": [67, 127, 209, 314, 442, 591, 758, 939, 1128, 1317, 1499, 1667, 1811, 1927, 2007, 2048,
                    2048, 2007, 1927, 1811, 1667, 1499, 1317, 1128, 939, 758, 591, 442, 314, 209, 127, 67],
    },
    "prolate16": {
        "size": 16,
        "half_width": 60.0,
        "weights": [107, 279, 540, 876, 1250, 1609, 1892, 2048, 2048, 1892, 1609, 1250, 876, 540, 279, 107],
    },
}


def prolate(size, half_width):
    # largest eigenvector of the concentration matrix for lags within +/- half_width of 512
    index = np.arange(size)
    distance = index[:, None] - index[None, :]
    with np.errstate(divide="ignore", invalid="ignore"):
        matrix = np.where(distance == 0, 2.0 * half_width / 512.0,
                          np.sin(2.0 * np.pi * distance * half_width / 512.0) / (np.pi * distance))
    _, vectors = np.linalg.eigh(matrix)
    vector = vectors[:, -1]
    vector = vector * np.sign(vector.sum())
    return vector / vector.max()


def design(size, half_width):
    return [int(v) for v in np.round(prolate(size, half_width) * UNITY)]


def table(name):
    weights = SHAPES[name]["weights"]
    return list(weights) + [0] * (32 - len(weights))


def kept_offsets(size):
    # input-sample offset of each kept IFFT output within its block
    return [n * 512 // size for n in range(size // 4, size)]


def wrap_ratios(weights, size, delays):
    # Expected wrapped-to-kept energy per kept position for white input, from the
    # linear-convolution model: the block sees lags t - tau - m (m = 0..511), the
    # linear filter sees lags -256..255, and each lag in one set but not the other
    # adds |h|^2 of error.
    weights = np.asarray(weights[:size], dtype=float)
    bins = np.arange(size)
    delays = np.asarray(delays)
    tau = 64.0 + delays / 64.0
    lags = np.arange(-420, 520)
    coefficient = weights[None, :] * np.exp(-2j * np.pi * np.outer(tau, bins) / 512.0) / (512.0 * UNITY)
    response = coefficient @ np.exp(2j * np.pi * np.outer(bins, lags) / 512.0)
    power = np.abs(response) ** 2
    shifted = lags[None, :] - tau[:, None]
    principal = (shifted >= -256) & (shifted < 256)
    total = (power * principal).sum(axis=1)
    ratios = []
    for offset in kept_offsets(size):
        in_block = (lags >= offset - 511) & (lags <= offset)
        ratios.append(2.0 * (power * (principal & ~in_block[None, :])).sum(axis=1) / total)
    return np.array(ratios).T


def wrap_figures(weights, size, delays=None):
    if delays is None:
        delays = np.arange(-2048, 2049)
    delays = np.asarray(delays)
    ratios = wrap_ratios(weights, size, delays)
    worst = 10.0 * np.log10(np.maximum(ratios.max(axis=1), 1e-30))
    mean = 10.0 * np.log10(np.maximum(ratios.mean(axis=1), 1e-30))
    passing = delays[worst <= WRAP_LIMIT_DB]
    return {
        "delays": delays,
        "worst": worst,
        "mean": mean,
        "pass_low": int(passing.min()) if len(passing) else None,
        "pass_high": int(passing.max()) if len(passing) else None,
        "pass_contiguous": bool(len(passing) and np.all(np.diff(passing) == 1)),
    }


def best_possible(size, delay):
    # Return a lower bound on the worst-position ratio of any real weight vector at
    # this delay. Real weights give a response symmetric about lag zero, so the
    # bound does not hold for complex weights, which can move the response.
    tau = 64.0 + delay / 64.0
    bins = np.arange(size)
    worst = 0.0
    for offset in kept_offsets(size):
        lags = np.arange(-800, 800)
        shifted = lags - tau
        principal = (shifted >= -256) & (shifted < 256)
        outside = principal & ~((lags >= offset - 511) & (lags <= offset))
        basis = np.exp(2j * np.pi * np.outer(shifted[outside], bins) / 512.0)
        wrapped = (basis.conj().T @ basis).real
        everything = np.exp(2j * np.pi * np.outer(shifted[principal], bins) / 512.0)
        total = (everything.conj().T @ everything).real
        values = np.linalg.eigvals(np.linalg.solve(total, 2.0 * wrapped)).real
        worst = max(worst, values.min())
    return 10.0 * np.log10(worst)


def highest_feasible_delay(size):
    low, high = 0, 2048
    if best_possible(size, high) <= WRAP_LIMIT_DB:
        return high
    while high - low > 1:
        middle = (low + high) // 2
        if best_possible(size, middle) <= WRAP_LIMIT_DB:
            low = middle
        else:
            high = middle
    return low


def passband_bins(weights, drop_db):
    return int(sum(w >= UNITY * 10 ** (-drop_db / 20.0) for w in weights))


def main():
    failures = 0
    print(f"wrap limit {WRAP_LIMIT_DB:.1f} dB, white input, every kept position, delays -2048..2048")
    for name, shape in SHAPES.items():
        size = shape["size"]
        weights = table(name)[:size]

        # check the table against its design
        rebuilt = design(size, shape["half_width"])
        if rebuilt != weights:
            print(f"{name}: table differs from its design {rebuilt}")
            failures += 1

        figures = wrap_figures(weights, size)
        worst_index = int(np.argmax(figures["worst"]))
        print(f"{name}: {size} bins, half-width {shape['half_width']} samples, "
              f"passband {passband_bins(weights, 1.0)} bins at -1 dB and {passband_bins(weights, 3.0)} at -3 dB")
        print(f"  worst position {figures['worst'].max():.2f} dB at delay {figures['delays'][worst_index]}, "
              f"mean over positions {figures['mean'].max():.2f} dB at worst")
        for delay in (-2048, -1024, 0, 300, 301, 1024, 2048):
            index = delay + 2048
            print(f"  delay {delay:+5d}: worst {figures['worst'][index]:7.2f} dB, mean {figures['mean'][index]:7.2f} dB")
        print(f"  passes from {figures['pass_low']} to {figures['pass_high']}"
              f"{'' if figures['pass_contiguous'] else ' (not contiguous)'}")
        if size == 32 and (figures["pass_low"] != -2048 or figures["pass_high"] != 2048 or not figures["pass_contiguous"]):
            print(f"  {name} must pass over the full range")
            failures += 1

    # bound for any shape at the top of the delay range
    for size in (16, 32):
        print(f"best possible {size}-bin shape at delay +2048: {best_possible(size, 2048):.2f} dB")
    print(f"highest delay at which any 16-bin shape can pass: {highest_feasible_delay(16)}")

    print("window shapes " + ("pass" if failures == 0 else "FAIL"))
    return failures


if __name__ == "__main__":
    sys.exit(1 if main() else 0)
