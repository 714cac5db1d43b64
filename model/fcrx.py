# kura-fcrx bit-exact model

import math

import numpy as np

BLOCK = 512
HOP = 384
ANTENNAS = 4
ANTENNA_STAGGER = 96
GRID_START = -128
BULK_STEP = 8192
ERROR_LEAD = 4
DELAY_LIMIT = 2048
DELAY_FRACTION_BITS = 11
WINDOW_FRACTION_BITS = 11
TWIDDLE_FRACTION_BITS = 15
SATD_LIMIT = DELAY_LIMIT << DELAY_FRACTION_BITS
SAT24_MIN = -(1 << 23)
SAT24_MAX = (1 << 23) - 1

ADDR_CONTROL = 0x004
ADDR_LOOP_GAIN = 0x010
ADDR_CONTEXT_SHADOW = 0x100
ADDR_LOOP_DELAY = 0x300
ADDR_WINDOW = 0x400
LOOP_GAIN_RESET = 0x0000_0804


# Primitive operations

def sat16(value):
    return np.clip(value, -32768, 32767) if isinstance(value, np.ndarray) else max(-32768, min(32767, int(value)))


def sat24(value):
    return max(SAT24_MIN, min(SAT24_MAX, int(value)))


def satd(value):
    return max(-SATD_LIMIT, min(SATD_LIMIT, int(value)))


def rhe(value, shift):
    if shift == 0:
        return value
    floor = value >> shift
    rest = value - (floor << shift)
    half = 1 << (shift - 1)
    return floor + (rest > half) + ((rest == half) & (floor & 1))


def cmul15(xr, xi, wr, wi):
    re = sat16(rhe(xr * wr - xi * wi, TWIDDLE_FRACTION_BITS))
    im = sat16(rhe(xr * wi + xi * wr, TWIDDLE_FRACTION_BITS))
    return re, im


def mulj(xr, xi):
    return xi, sat16(-xr)


def mulpj(xr, xi):
    return sat16(-xi), xr


def butterfly(a, b, halve):
    if halve:
        return sat16(rhe(a + b, 1)), sat16(rhe(a - b, 1))
    return sat16(a + b), sat16(a - b)


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def twiddle(size, exponent, sig):
    angle = 2.0 * math.pi * exponent / size
    return round(32767 * math.cos(angle)), sig * round(32767 * math.sin(angle))


_twiddle_cache = {}


def twiddle_arrays(size, exponents, sig):
    key = (size, sig, tuple(exponents))
    if key not in _twiddle_cache:
        pairs = [twiddle(size, int(e), sig) for e in exponents]
        _twiddle_cache[key] = (np.array([p[0] for p in pairs], dtype=np.int64),
                               np.array([p[1] for p in pairs], dtype=np.int64))
    return _twiddle_cache[key]


# Sample packing

def pack(re, im):
    return ((int(im) & 0xFFFF) << 16) | (int(re) & 0xFFFF)


def unpack(word):
    re = word & 0xFFFF
    im = (word >> 16) & 0xFFFF
    return re - 0x10000 if re & 0x8000 else re, im - 0x10000 if im & 0x8000 else im


def to_arrays(samples):
    re = np.array([s[0] for s in samples], dtype=np.int64)
    im = np.array([s[1] for s in samples], dtype=np.int64)
    return re, im


# FFT stages on the last axis, every contiguous block of `size`

def _blocks(re, im, size):
    shape = re.shape
    return re.reshape(shape[:-1] + (-1, size)).copy(), im.reshape(shape[:-1] + (-1, size)).copy(), shape


def radix2_stage(re, im, span, halve):
    r, i, shape = _blocks(re, im, 2 * span)
    r[..., :span], r[..., span:] = butterfly(r[..., :span], r[..., span:], halve)
    i[..., :span], i[..., span:] = butterfly(i[..., :span], i[..., span:], halve)
    return r.reshape(shape), i.reshape(shape)


def radix22_pair(re, im, size, sig, halve):
    half = size // 2
    quarter = size // 4

    # span N/2 butterflies
    re, im = radix2_stage(re, im, half, halve)

    # trivial rotation of the last quarter
    r, i, shape = _blocks(re, im, size)
    rotate_by = mulj if sig < 0 else mulpj
    rot_re, rot_im = rotate_by(r[..., 3 * quarter:].copy(), i[..., 3 * quarter:].copy())
    r[..., 3 * quarter:] = rot_re
    i[..., 3 * quarter:] = rot_im

    # span N/4 butterflies
    return radix2_stage(r.reshape(shape), i.reshape(shape), quarter, halve)


def pair_twiddle(re, im, size, sig):
    half = size // 2
    quarter = size // 4
    positions = np.arange(size)
    k1 = positions // half
    k2 = (positions // quarter) % 2
    n3 = positions % quarter
    wr, wi = twiddle_arrays(size, n3 * (k1 + 2 * k2), sig)
    r, i, shape = _blocks(re, im, size)
    r, i = cmul15(r, i, wr, wi)
    return r.reshape(shape), i.reshape(shape)


def radix2_twiddle(re, im, size, sig):
    half = size // 2
    positions = np.arange(size)
    wr, wi = twiddle_arrays(size, (positions % half) * (positions // half), sig)
    r, i, shape = _blocks(re, im, size)
    r, i = cmul15(r, i, wr, wi)
    return r.reshape(shape), i.reshape(shape)


def fft512(re, im):
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    for size in (512, 128, 32, 8):
        re, im = radix22_pair(re, im, size, -1, True)
        re, im = pair_twiddle(re, im, size, -1)
    return radix2_stage(re, im, 1, True)


def ifft32(re, im):
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    for size in (32, 8):
        re, im = radix22_pair(re, im, size, +1, False)
        re, im = pair_twiddle(re, im, size, +1)
    return radix2_stage(re, im, 1, False)


def ifft16(re, im):
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    re, im = radix2_stage(re, im, 8, False)
    re, im = radix2_twiddle(re, im, 16, +1)
    re, im = radix22_pair(re, im, 8, +1, False)
    re, im = pair_twiddle(re, im, 8, +1)
    return radix2_stage(re, im, 1, False)


BITREV9 = np.array([bitrev(p, 9) for p in range(512)])
BITREV5 = np.array([bitrev(p, 5) for p in range(32)])
BITREV4 = np.array([bitrev(p, 4) for p in range(16)])


def fft512_bins(re, im):
    # reorder output positions to natural bin order
    out_re, out_im = fft512(re, im)
    bins_re = np.empty_like(out_re)
    bins_im = np.empty_like(out_im)
    bins_re[..., BITREV9] = out_re
    bins_im[..., BITREV9] = out_im
    return bins_re, bins_im


def ifft_natural(re, im):
    size = np.asarray(re).shape[-1]
    out_re, out_im = ifft32(re, im) if size == 32 else ifft16(re, im)
    order = BITREV5 if size == 32 else BITREV4
    nat_re = np.empty_like(out_re)
    nat_im = np.empty_like(out_im)
    nat_re[..., order] = out_re
    nat_im[..., order] = out_im
    return nat_re, nat_im


# Framer

def block_start(antenna, index):
    return ANTENNA_STAGGER * antenna + GRID_START + HOP * index


class Framer:
    def __init__(self):
        self.aligned = False
        self.beat = 0
        self.samples = [[] for _ in range(ANTENNAS)]
        self.tlast_errors = 0
        self.next_block = (0, 0)

    def push(self, word, tlast):
        if not self.aligned:
            self.aligned = bool(tlast)
            return
        antenna = self.beat % ANTENNAS
        if bool(tlast) != (antenna == ANTENNAS - 1):
            self.tlast_errors += 1
        self.samples[antenna].append(unpack(word))
        self.beat += 1

    def ready_blocks(self):
        # emit every complete block in (j, a) order
        blocks = []
        while True:
            index, antenna = self.next_block
            start = block_start(antenna, index)
            if start + BLOCK > len(self.samples[antenna]):
                return blocks
            window = [self.samples[antenna][n] if n >= 0 else (0, 0) for n in range(start, start + BLOCK)]
            re, im = to_arrays(window)
            blocks.append({"antenna": antenna, "index": index, "start": start, "re": re, "im": im})
            self.next_block = (index + 1, 0) if antenna == ANTENNAS - 1 else (index, antenna + 1)


def framer_word_address(sample):
    slot = sample % BLOCK
    return slot >> 1, 32 * (slot & 1)


# Bin buffer

def bin_buffer_words(bins_re, bins_im):
    words = []
    for k in range(256):
        low = pack(bins_re[k], bins_im[k])
        high = pack(bins_re[k + 256], bins_im[k + 256])
        words.append((high << 32) | low)
    return words


# Extractor, window and rotator

QUARTER_SINE = [round(32767 * math.sin(2 * math.pi * u / 2048)) for u in range(513)]


def phase_twiddle(phase):
    index = ((phase + 16) % 65536) >> 5
    quadrant = index >> 9
    u = index & 511
    table = QUARTER_SINE
    if quadrant == 0:
        return table[512 - u], table[u]
    if quadrant == 1:
        return -table[u], table[512 - u]
    if quadrant == 2:
        return -table[512 - u], -table[u]
    return table[u], -table[512 - u]


def rotator_phases(first_bin, size, delay, start_mod512):
    signed_first = first_bin if first_bin < 256 else first_bin - 512
    step = -(BULK_STEP + 2 * delay) % 65536
    block_phase = -128 * ((first_bin * start_mod512) % 512) % 65536
    first_phase = (block_phase + step * signed_first) % 65536
    return [(first_phase + l * step) % 65536 for l in range(size)]


def window_bins(bins_re, bins_im, first_bin, size, weights):
    index = (first_bin + np.arange(size)) % BLOCK
    w = np.asarray(weights[:size], dtype=np.int64)
    re = sat16(rhe(bins_re[index] * w, WINDOW_FRACTION_BITS))
    im = sat16(rhe(bins_im[index] * w, WINDOW_FRACTION_BITS))
    return re, im


def rotate(re, im, phases):
    pairs = [phase_twiddle(th) for th in phases]
    wr = np.array([p[0] for p in pairs], dtype=np.int64)
    wi = np.array([p[1] for p in pairs], dtype=np.int64)
    return cmul15(re, im, wr, wi)


def subband(bins_re, bins_im, first_bin, size, weights, delay, start_mod512):
    re, im = window_bins(bins_re, bins_im, first_bin, size, weights)
    re, im = rotate(re, im, rotator_phases(first_bin, size, delay, start_mod512))
    y_re, y_im = ifft_natural(re, im)
    return y_re[size // 4:], y_im[size // 4:]


def egress_beats(y_re, y_im, antenna, context):
    user_field = (antenna << 5) | context
    count = len(y_re)
    return [(int(n == count - 1), user_field, pack(y_re[n], y_im[n])) for n in range(count)]


def beat_word(beat):
    tlast, user_field, data = beat
    return (tlast << 39) | (user_field << 32) | data


# Timing loops

class TimingLoops:
    def __init__(self, num_contexts):
        self.num_contexts = num_contexts
        self.d = [0] * num_contexts
        self.f = [0] * num_contexts
        self.kp_shift = LOOP_GAIN_RESET & 0xF
        self.ki_shift = (LOOP_GAIN_RESET >> 8) & 0xF
        self.dropped = 0

    def set_gain(self, word):
        self.kp_shift = word & 0xF
        self.ki_shift = (word >> 8) & 0xF

    def set_delay(self, user, word):
        value = word & 0x1FFF
        if value & 0x1000:
            value -= 0x2000
        self.d[user] = satd(value << DELAY_FRACTION_BITS)
        self.f[user] = 0

    def error(self, err_data):
        user = (err_data >> 19) & 0x1F
        e = err_data & 0xFFFF
        if e & 0x8000:
            e -= 0x10000
        if user >= self.num_contexts:
            self.dropped = min(self.dropped + 1, 0xFFFF)
            return False
        p = rhe(e << DELAY_FRACTION_BITS, self.kp_shift)
        i = rhe(e << DELAY_FRACTION_BITS, self.ki_shift)
        self.f[user] = sat24(self.f[user] + i)
        self.d[user] = satd(self.d[user] + p + self.f[user])
        return True

    def delay(self, user):
        return int(rhe(self.d[user], DELAY_FRACTION_BITS))


# Register file and whole receiver

def context_fields(word):
    return {
        "enable": word & 1,
        "size": 32 if (word >> 1) & 1 else 16,
        "shape": (word >> 2) & 3,
        "user": (word >> 4) & 0x1F,
        "first_bin": (word >> 16) & 0x1FF,
    }


def context_word(enable, size, shape, user, first_bin):
    return (enable & 1) | (int(size == 32) << 1) | ((shape & 3) << 2) | ((user & 0x1F) << 4) | ((first_bin & 0x1FF) << 16)


class Receiver:
    def __init__(self, num_contexts=16):
        self.num_contexts = num_contexts
        self.shadow = [0] * num_contexts
        self.active = [0] * num_contexts
        self.window = [[0] * 32 for _ in range(4)]
        self.loops = TimingLoops(num_contexts)
        self.commit_refused = False

    def bin_total(self):
        return sum(context_fields(w)["size"] for w in self.shadow if w & 1)

    def write(self, address, data):
        # Commits and WINDOW writes apply at once because the model has no traffic in flight. With traffic a
        # WINDOW write reaches the table at the later of its answer edge and a block boundary, which no block
        # sees before its first weight load, so the output is the same.
        if address == ADDR_CONTROL:
            if data & 1:
                if self.bin_total() > BLOCK:
                    self.commit_refused = True
                else:
                    self.active = list(self.shadow)
        elif address == ADDR_LOOP_GAIN:
            self.loops.set_gain(data)
        elif ADDR_CONTEXT_SHADOW <= address < ADDR_CONTEXT_SHADOW + 4 * self.num_contexts:
            self.shadow[(address - ADDR_CONTEXT_SHADOW) >> 2] = data
        elif ADDR_LOOP_DELAY <= address < ADDR_LOOP_DELAY + 4 * self.num_contexts:
            self.loops.set_delay((address - ADDR_LOOP_DELAY) >> 2, data)
        elif ADDR_WINDOW <= address < ADDR_WINDOW + 4 * 128:
            entry = (address - ADDR_WINDOW) >> 2
            self.window[entry >> 5][entry & 31] = data & 0xFFF
        else:
            raise ValueError(f"write to unmodelled address 0x{address:03x}")

    def core_reset(self):
        """contexts, loops and flags to their reset values; the window table has no reset"""
        self.shadow = [0] * self.num_contexts
        self.active = [0] * self.num_contexts
        self.loops = TimingLoops(self.num_contexts)
        self.commit_refused = False

    def window_write_near_reset(self, address, data, take):
        """A WINDOW write taken at core_clk edge C<take> of a core reset asserted between C0 and C1, then the reset.

        The write is answered at E = T + 3. If E is C2 or earlier (a take at C-1 or before), it is answered OKAY
        and its weight is in the table after the reset: it was applied at E, at a boundary or at C3 at the
        latest. A take at C0 to C2 is answered SLVERR and the buffer is dropped. The core takes nothing after C2.
        Returns the response.
        """
        if not ADDR_WINDOW <= address < ADDR_WINDOW + 4 * 128:
            raise ValueError(f"0x{address:03x} is not a WINDOW address")
        if take > 2:
            raise ValueError(f"the core takes no request at C{take}, after C2")
        answered = take + 3 <= 2
        if answered:
            self.write(address, data)
        self.core_reset()
        return "OKAY" if answered else "SLVERR"

    def run(self, beats, errors=(), align=True):
        framer = Framer()
        if align:
            framer.push(0, 1)
        for word, tlast in beats:
            framer.push(word, tlast)

        # check acceptance order of error events
        keys = [(e[0], -e[1]) for e in errors]
        if keys != sorted(keys) or len(set(keys)) != len(keys):
            raise ValueError("error events are not in acceptance order")

        out = []
        extraction = 0
        pending = list(errors)
        for block in framer.ready_blocks():
            bins_re, bins_im = fft512_bins(block["re"], block["im"])
            start_mod512 = block["start"] % BLOCK
            for context, word in enumerate(self.active):
                fields = context_fields(word)
                if not fields["enable"]:
                    continue
                if fields["user"] >= self.num_contexts:
                    raise ValueError(f"context {context} names user {fields['user']}")

                # apply words accepted at least ERROR_LEAD cycles before the delay sample
                while pending and (pending[0][0] < extraction
                                   or (pending[0][0] == extraction and pending[0][1] >= ERROR_LEAD)):
                    self.loops.error(pending.pop(0)[2])

                delay = self.loops.delay(fields["user"])
                y_re, y_im = subband(bins_re, bins_im, fields["first_bin"], fields["size"],
                                     self.window[fields["shape"]], delay, start_mod512)
                out.extend(egress_beats(y_re, y_im, block["antenna"], context))
                extraction += 1
        self.tlast_errors = framer.tlast_errors
        self.extractions = extraction
        return out
