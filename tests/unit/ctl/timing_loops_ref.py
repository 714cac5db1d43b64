#!/usr/bin/env python3
"""Timing loop stimulus and cycle-exact expected values for the unit testbench."""

import argparse
import os
import random

DELAY_LIMIT = 2048 << 11
FREQ_MAX = (1 << 23) - 1
FREQ_MIN = -(1 << 23)


def rhe(value, shift):
    if shift == 0:
        return value
    floor_q = value >> shift
    rest = value - (floor_q << shift)
    half = 1 << (shift - 1)
    if rest > half:
        return floor_q + 1
    if rest < half:
        return floor_q
    return floor_q + (floor_q & 1)


def clamp(value, low, high):
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Stimulus:
    def __init__(self, users, seed):
        self.users = users
        self.random = random.Random(seed)
        self.cycles = []
        self.kp = 4
        self.ki = 8

    def idle(self, count=1):
        for _ in range(count):
            self.add()

    def add(self, user=None, error=0, set_user=None, set_delay=0, reserved=0):
        self.cycles.append({
            "user": user, "error": error, "reserved": reserved,
            "set_user": set_user, "set_delay": set_delay,
            "kp": self.kp, "ki": self.ki,
        })

    def word(self, user, error=None):
        if error is None:
            error = self.random.randint(-32768, 32767)
        self.add(user=user, error=error, reserved=self.random.randint(0, 7))


def build(users, seed):
    stim = Stimulus(users, seed)
    rnd = stim.random
    stim.idle(4)

    # forwarding at distances 1 to 4, every gain
    for kp in range(16):
        for ki in range(16):
            stim.kp = kp
            stim.ki = ki
            stim.idle(2)
            a, b, c, d = rnd.sample(range(users), 4)
            for pattern in ([a, a], [a, b, a], [a, b, c, a], [a, b, c, d, a], [a, a, a, b, a, a]):
                for user in pattern:
                    stim.word(user)
                stim.idle(rnd.randint(0, 5))

    # drive the loops into both limits
    stim.kp = 0
    stim.ki = 0
    for sign in (1, -1, 1):
        for _ in range(40):
            stim.word(rnd.randrange(2), sign * 32767)
            stim.word(2, -32768 if sign > 0 else 32767)
    stim.idle(8)

    # words for users without a loop
    for _ in range(60 if users < 32 else 0):
        stim.word(rnd.randint(users, 31))
        if rnd.random() < 0.5:
            stim.word(rnd.randrange(users))

    # delay writes with words of that user in flight at every distance
    stim.kp = 3
    stim.ki = 9
    for distance in range(6):
        for value in (0, 100, -2048, 2048, 4095, -4096, -1):
            user = rnd.randrange(users)
            stim.word(user)
            stim.word(user)
            stim.word(rnd.randrange(users))
            for _ in range(distance):
                stim.word(user)
            stim.add(set_user=user, set_delay=value)
            stim.cycles[-1]["user"] = user if distance % 2 else None
            stim.cycles[-1]["error"] = rnd.randint(-32768, 32767)
            stim.word(user)
            stim.word(user)
            stim.idle(rnd.randint(0, 6))

    # random traffic on a few users, with gain changes and writes
    for _ in range(20000):
        if rnd.random() < 0.002:
            stim.kp = rnd.randrange(16)
            stim.ki = rnd.randrange(16)
        roll = rnd.random()
        if roll < 0.65:
            user = rnd.choice([0, 1, 2, users - 1, rnd.randint(0, 31)])
            stim.word(user, rnd.choice([None, 32767, -32768, rnd.randint(-64, 64)]))
        else:
            stim.idle()
        if rnd.random() < 0.01:
            stim.cycles[-1]["set_user"] = rnd.randrange(users)
            stim.cycles[-1]["set_delay"] = rnd.randint(-4096, 4095)
    stim.idle(10)
    return stim


def simulate(stim):
    users = stim.users
    cycles = stim.cycles
    d_state = [0] * users
    f_state = [0] * users
    delay_state = [0] * users
    dropped = 0
    expected = []
    for now, cycle in enumerate(cycles):
        # outputs seen during this cycle
        expected.append((list(delay_state), f_state[now % users]))

        # state written at the end of this cycle
        set_user = cycle["set_user"]
        if set_user is not None:
            value = clamp(to_signed(cycle["set_delay"], 13), -2048, 2048)
            d_state[set_user] = value << 11
            f_state[set_user] = 0
            delay_state[set_user] = value
        accepted = now - 3
        if accepted < 0:
            continue
        word = cycles[accepted]
        user = word["user"]
        if user is None or user >= users:
            continue
        discarded = any(cycles[s]["set_user"] == user for s in range(accepted + 1, now + 1))
        if discarded:
            continue
        gains = cycles[accepted + 1]
        scaled = word["error"] << 11
        p = rhe(scaled, gains["kp"])
        i = rhe(scaled, gains["ki"])
        f_state[user] = clamp(f_state[user] + i, FREQ_MIN, FREQ_MAX)
        d_state[user] = clamp(d_state[user] + p + f_state[user], -DELAY_LIMIT, DELAY_LIMIT)
        delay_state[user] = rhe(d_state[user], 11)
    for cycle in cycles:
        if cycle["user"] is not None and cycle["user"] >= users:
            dropped += 1
    return expected, dropped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--users", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    stim = build(args.users, args.seed)
    expected, dropped = simulate(stim)
    os.makedirs(args.out, exist_ok=True)

    print(f"timing loops reference: {len(stim.cycles)} cycles, {args.users} users, {dropped} dropped words")
    with open(os.path.join(args.out, "stimulus.hex"), "w") as out:
        for cycle in stim.cycles:
            valid = cycle["user"] is not None
            data = 0
            if valid:
                data = (cycle["user"] << 19) | (cycle["reserved"] << 16) | (cycle["error"] & 0xFFFF)
            set_valid = cycle["set_user"] is not None
            set_user = cycle["set_user"] if set_valid else 0
            word = (int(valid) << 63) | (data << 32) | (int(set_valid) << 31) | (set_user << 24)
            word |= (cycle["set_delay"] & 0x1FFF) << 8
            word |= (cycle["kp"] << 4) | cycle["ki"]
            out.write(f"{word:016x}\n")
    with open(os.path.join(args.out, "expected_delay.hex"), "w") as out:
        digits = (args.users * 13 + 3) // 4
        for delays, _ in expected:
            packed = 0
            for user, delay in enumerate(delays):
                packed |= (delay & 0x1FFF) << (13 * user)
            out.write(f"{packed:0{digits}x}\n")
    with open(os.path.join(args.out, "expected_freq.hex"), "w") as out:
        for _, freq in expected:
            out.write(f"{freq & 0xFFFFFF:06x}\n")
    with open(os.path.join(args.out, "sizes.hex"), "w") as out:
        out.write(f"{len(stim.cycles):08x}\n{dropped:08x}\n")


if __name__ == "__main__":
    main()
