import math
from dataclasses import dataclass, field

import numpy as np

GRID = 512
LANES = 4
DESCRIPTOR_BEATS = 7

DESPREAD_SAT = 1 << 0
ENGINE_SAT = 1 << 1
TONE_COUNT = 1 << 2
SYMBOL_INDEX = 1 << 3
DESC_FRAMING = 1 << 4
LATENCY_OVER = 1 << 5

REVISION = 1
LATENCY_LIMIT_RESET = 15000

# HE-LTF mapping matrix P, IEEE Std 802.11ax-2021, clause 27.3.11.10
# row u is the user, column n the LTF symbol
P_MATRIX = {
    1: np.array([[1]], dtype=np.int64),
    2: np.array([[1, -1],
                 [1, 1]], dtype=np.int64),
    4: np.array([[1, -1, 1, 1],
                 [1, 1, -1, 1],
                 [1, 1, 1, -1],
                 [-1, 1, 1, 1]], dtype=np.int64),
}

LTF_CODES = {0: 1, 1: 2, 2: 4}

# c(u,v) in descriptor order, two to a beat from beat 1, low half first
COEFFICIENT_ORDER = [(0, 1), (0, 2), (0, 3), (1, 0), (1, 2), (1, 3),
                     (2, 0), (2, 1), (2, 3), (3, 0), (3, 1), (3, 2)]

TWIDDLE_FRACTION = 13
COEFFICIENT_FRACTION = 14


class Status:
    def __init__(self):
        self.bits = 0

    def set(self, bit):
        self.bits |= bit


def rnd(value, shift):
    value = np.asarray(value, dtype=np.int64)
    if shift == 0:
        return value.copy()
    return (value + (1 << (shift - 1))) >> shift


def halve(value, earlier):
    value = np.asarray(value, dtype=np.int64)
    return (value + (np.asarray(earlier, dtype=np.int64) & 1)) >> 1


def sat(value, bits, status=None, flag=0):
    value = np.asarray(value, dtype=np.int64)
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if status is not None and (np.any(value < low) or np.any(value > high)):
        status.set(flag)
    return np.clip(value, low, high)


def bit_reverse(value, bits=9):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


BIT_REVERSE = np.array([bit_reverse(i) for i in range(GRID)], dtype=np.int64)


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def twiddle(exponent, size):
    angle = 2.0 * math.pi * exponent / size
    scale = float(1 << TWIDDLE_FRACTION)
    return round_half_away(math.cos(angle) * scale), round_half_away(-math.sin(angle) * scale)


def twiddle_table(size):
    quarter = size // 4
    real = np.zeros((2, 2, quarter), dtype=np.int64)
    imag = np.zeros((2, 2, quarter), dtype=np.int64)
    for c1 in range(2):
        for c2 in range(2):
            for c3 in range(quarter):
                real[c1, c2, c3], imag[c1, c2, c3] = twiddle(c3 * (c1 + 2 * c2), size)
    return real, imag


TWIDDLES = [twiddle_table(GRID >> (2 * pair)) for pair in range(4)]


def _scale(real, imag, earlier_re, earlier_im, stage, schedule, width, status):
    if (schedule >> (stage - 1)) & 1:
        real = halve(real, earlier_re)
        imag = halve(imag, earlier_im)
    return sat(real, width, status, ENGINE_SAT), sat(imag, width, status, ENGINE_SAT)


def forward_positions(real, imag, width, schedule, status):
    """Forward transform; element t of the result is X[bitreverse9(t)]."""
    real = np.array(real, dtype=np.int64).reshape(GRID)
    imag = np.array(imag, dtype=np.int64).reshape(GRID)

    for pair in range(4):
        size = GRID >> (2 * pair)
        quarter = size // 4
        re = real.reshape(-1, 2, 2, quarter)
        im = imag.reshape(-1, 2, 2, quarter)

        # stage 2p+1, pairs differing in c1
        stage = 2 * pair + 1
        earlier_re = np.stack((re[:, 0], re[:, 0]), axis=1)
        earlier_im = np.stack((im[:, 0], im[:, 0]), axis=1)
        re = np.stack((re[:, 0] + re[:, 1], re[:, 0] - re[:, 1]), axis=1)
        im = np.stack((im[:, 0] + im[:, 1], im[:, 0] - im[:, 1]), axis=1)
        re, im = _scale(re, im, earlier_re, earlier_im, stage, schedule, width, status)

        # stage 2p+2, pairs differing in c2, -j on c2 = 1 where c1 = 1
        stage += 1
        upper_re, upper_im = re[:, :, 0], im[:, :, 0]
        lower_re, lower_im = re[:, :, 1].copy(), im[:, :, 1].copy()
        rotated_re = lower_re.copy()
        rotated_im = lower_im.copy()
        rotated_re[:, 1] = lower_im[:, 1]
        rotated_im[:, 1] = -lower_re[:, 1]
        earlier_re = np.stack((upper_re, upper_re), axis=2)
        earlier_im = np.stack((upper_im, upper_im), axis=2)
        re = np.stack((upper_re + rotated_re, upper_re - rotated_re), axis=2)
        im = np.stack((upper_im + rotated_im, upper_im - rotated_im), axis=2)
        re, im = _scale(re, im, earlier_re, earlier_im, stage, schedule, width, status)

        # twiddle
        table_re, table_im = TWIDDLES[pair]
        product_re = rnd(re * table_re - im * table_im, TWIDDLE_FRACTION)
        product_im = rnd(re * table_im + im * table_re, TWIDDLE_FRACTION)
        re = sat(product_re, width, status, ENGINE_SAT)
        im = sat(product_im, width, status, ENGINE_SAT)

        real = re.reshape(GRID)
        imag = im.reshape(GRID)

    # stage 9
    re = real.reshape(-1, 2)
    im = imag.reshape(-1, 2)
    earlier_re = np.stack((re[:, 0], re[:, 0]), axis=1)
    earlier_im = np.stack((im[:, 0], im[:, 0]), axis=1)
    re = np.stack((re[:, 0] + re[:, 1], re[:, 0] - re[:, 1]), axis=1)
    im = np.stack((im[:, 0] + im[:, 1], im[:, 0] - im[:, 1]), axis=1)
    re, im = _scale(re, im, earlier_re, earlier_im, 9, schedule, width, status)
    return re.reshape(GRID), im.reshape(GRID)


def inverse_positions(real, imag, width, schedule, status):
    swapped_re, swapped_im = forward_positions(imag, real, width, schedule, status)
    return swapped_im, swapped_re


def forward_transform(real, imag, width, schedule, status):
    re, im = forward_positions(real, imag, width, schedule, status)
    return re[BIT_REVERSE], im[BIT_REVERSE]


def inverse_transform(real, imag, width, schedule, status):
    re, im = inverse_positions(real, imag, width, schedule, status)
    return re[BIT_REVERSE], im[BIT_REVERSE]


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass
class Descriptor:
    users: int
    symbols: int
    # coefficient[u][v] = (I, Q), 14 fractional bits
    coefficient: list = field(default_factory=lambda: [[(0, 0)] * LANES for _ in range(LANES)])


@dataclass
class Config:
    start: int = 496
    length: int = 64
    scale_inverse: int = 0x1FF
    scale_forward: int = 0x000

    @property
    def window(self):
        return min(max(self.length, 1), 64)

    def word(self):
        return ((self.start & 0x1FF) | ((self.length & 0x7F) << 16)
                | ((self.scale_inverse & 0x1FF) << 32) | ((self.scale_forward & 0x1FF) << 48))


def encode_descriptor(users, code, coefficient, reserved=0):
    beats = [((users - 1) & 3) | ((code & 3) << 2) | ((reserved << 4) & ((1 << 64) - 1))]
    words = []
    for u, v in COEFFICIENT_ORDER:
        real, imag = coefficient[u][v]
        words.append(((real & 0xFFFF) << 16) | (imag & 0xFFFF))
    for beat in range(1, DESCRIPTOR_BEATS):
        beats.append(words[2 * beat - 2] | (words[2 * beat - 1] << 32))
    return beats


def decode_descriptor(beats):
    head = beats[0]
    users = (head & 3) + 1
    code = (head >> 2) & 3
    coefficient = [[(0, 0)] * LANES for _ in range(LANES)]
    for position, (u, v) in enumerate(COEFFICIENT_ORDER):
        word = (beats[1 + position // 2] >> (32 * (position % 2))) & 0xFFFFFFFF
        coefficient[u][v] = (to_signed(word >> 16, 16), to_signed(word, 16))
    return users, code, coefficient


def parse_descriptors(stream, status):
    """stream: (last, data) beats; returns the descriptors that pass framing and,
    for each, the number of beats consumed up to and including its last beat."""
    accepted = []
    current = []
    discarding = False
    for position, (last, data) in enumerate(stream):
        if discarding:
            if last:
                discarding = False
            continue
        current.append(data)
        if len(current) < DESCRIPTOR_BEATS:
            if last:
                status.set(DESC_FRAMING)
                current = []
            continue
        beats, current = current, []
        if not last:
            status.set(DESC_FRAMING)
            discarding = True
            continue
        users, code, coefficient = decode_descriptor(beats)
        if code not in LTF_CODES or LTF_CODES[code] < users:
            status.set(DESC_FRAMING)
            continue
        accepted.append((Descriptor(users, LTF_CODES[code], coefficient), position + 1))
    return accepted


def split_ppdus(tones):
    ppdus = []
    current = []
    for tone in tones:
        current.append(tone)
        if tone[0]:
            ppdus.append(current)
            current = []
    if current:
        raise ValueError("tones after the last tone_last")
    return ppdus


class Capture:
    def __init__(self):
        self.real = np.zeros((LANES, GRID), dtype=np.int64)
        self.imag = np.zeros((LANES, GRID), dtype=np.int64)
        self.known = np.zeros((LANES, GRID), dtype=bool)

    def run(self, tones, descriptor, status):
        """tones: (last, symbol, index, I, Q) of one PPDU; returns H0 as (real, imag)."""
        users, symbols = descriptor.users, descriptor.symbols
        shift = symbols.bit_length() - 1
        matrix = P_MATRIX[symbols]
        count = 0
        for _, symbol, index, real, imag in tones:
            in_progress = count // GRID
            count += 1
            if symbol != in_progress or symbol >= symbols:
                status.set(SYMBOL_INDEX)
            if symbol >= symbols:
                continue
            scaled_re = int(rnd(real, shift))
            scaled_im = int(rnd(imag, shift))
            for u in range(LANES):
                if u >= users:
                    if symbol == 0:
                        self.real[u, index] = 0
                        self.imag[u, index] = 0
                        self.known[u, index] = True
                    continue
                sign = int(matrix[u, symbol])
                if symbol == 0:
                    sum_re, sum_im = sign * scaled_re, sign * scaled_im
                else:
                    if not self.known[u, index]:
                        raise ValueError("accumulation into an unwritten despread word, tone %d" % index)
                    sum_re = int(self.real[u, index]) + sign * scaled_re
                    sum_im = int(self.imag[u, index]) + sign * scaled_im
                self.real[u, index] = int(sat(sum_re, 16, status, DESPREAD_SAT))
                self.imag[u, index] = int(sat(sum_im, 16, status, DESPREAD_SAT))
                self.known[u, index] = True
        if count != GRID * symbols:
            status.set(TONE_COUNT)
        if not self.known[:users].all():
            raise ValueError("despread word never written; the expected estimate is undefined")
        return self.real[:users].copy(), self.imag[:users].copy()


def engine_input(h0_re, h0_im, previous, descriptor, user, width, status):
    total_re = h0_re[user] << COEFFICIENT_FRACTION
    total_im = h0_im[user] << COEFFICIENT_FRACTION
    if previous is not None:
        estimate_re, estimate_im = previous
        for other in range(descriptor.users):
            if other == user:
                continue
            c_re, c_im = descriptor.coefficient[user][other]
            total_re = total_re - (c_re * estimate_re[other] - c_im * estimate_im[other])
            total_im = total_im - (c_re * estimate_im[other] + c_im * estimate_re[other])
    shift = 16 + COEFFICIENT_FRACTION - width
    return (sat(rnd(total_re, shift), width, status, ENGINE_SAT),
            sat(rnd(total_im, shift), width, status, ENGINE_SAT))


def window_offsets(config):
    return (np.arange(GRID) - config.start) % GRID


def smooth(x_re, x_im, config, width, status):
    taps_re, taps_im = inverse_transform(x_re, x_im, width, config.scale_inverse, status)
    keep = window_offsets(config) < config.window
    taps_re = np.where(keep, taps_re, 0)
    taps_im = np.where(keep, taps_im, 0)
    return forward_transform(taps_re, taps_im, width, config.scale_forward, status)


def process_ppdu(h0_re, h0_im, descriptor, config, width, status, rounds=3):
    """Returns the round-3 estimates as (real, imag) arrays of shape (users, 512), 16 bits."""
    users = descriptor.users
    previous = None
    for _ in range(rounds):
        estimate_re = np.zeros((users, GRID), dtype=np.int64)
        estimate_im = np.zeros((users, GRID), dtype=np.int64)
        for user in range(users):
            x_re, x_im = engine_input(h0_re, h0_im, previous, descriptor, user, width, status)
            out_re, out_im = smooth(x_re, x_im, config, width, status)
            estimate_re[user] = out_re << (16 - width)
            estimate_im[user] = out_im << (16 - width)
        previous = (estimate_re, estimate_im)
    return previous


def estimate_words(estimate_re, estimate_im):
    words = []
    for tone in range(GRID):
        word = 0
        for user in range(estimate_re.shape[0]):
            lane = ((int(estimate_re[user, tone]) & 0xFFFF) << 16) | (int(estimate_im[user, tone]) & 0xFFFF)
            word |= lane << (32 * user)
        words.append(word)
    return words


@dataclass
class PpduResult:
    descriptor: Descriptor
    config: Config
    words: list
    status: int
    tone_count: int
    descriptor_beats: int


def run_case(descriptor_stream, tones, configs, width):
    """Replays the port streams of one case from reset; returns (results, sticky status)."""
    status = Status()
    descriptors = parse_descriptors(descriptor_stream, status)
    ppdus = split_ppdus(tones)
    if len(descriptors) < len(ppdus):
        raise ValueError("%d PPDUs but %d good descriptors" % (len(ppdus), len(descriptors)))
    capture = Capture()
    results = []
    for number, ppdu in enumerate(ppdus):
        descriptor, beats = descriptors[number]
        own = Status()
        h0_re, h0_im = capture.run(ppdu, descriptor, own)
        estimate_re, estimate_im = process_ppdu(h0_re, h0_im, descriptor, configs[number], width, own)
        status.set(own.bits)
        results.append(PpduResult(descriptor, configs[number], estimate_words(estimate_re, estimate_im),
                                  own.bits, len(ppdu), beats))
    return results, status.bits


def parameters(width):
    return (REVISION << 4) | (width & 0xF)


def write_latency_limit(limit, data, strobe):
    for byte in range(2):
        if (strobe >> byte) & 1:
            mask = 0xFF << (8 * byte)
            limit = (limit & ~mask) | (data & mask)
    return limit


def limit_held(cycle, updates, reset=LATENCY_LIMIT_RESET):
    """updates: (edge, value) of LATENCY_LIMIT writes, where edge is the clk edge at which the
    register takes the value; returns the value held in the clk cycle that starts at edge cycle."""
    value = reset
    for edge, new in sorted(updates, key=lambda update: update[0]):
        if edge <= cycle:
            value = new
    return value


def latency_status(latency, limit=LATENCY_LIMIT_RESET):
    if not 0 <= limit <= 0xFFFF:
        raise ValueError("LATENCY_LIMIT is 16 bits, not %d" % limit)
    return LATENCY_OVER if latency > limit else 0


def latency_check(latency, last_word, updates=()):
    """last_word: clk cycle in which est_last is accepted; the comparison uses the limit held in
    the second cycle after it."""
    return latency_status(latency, limit_held(last_word + 2, updates))
