import argparse
import os
import zlib

import numpy as np

import chest_model as model
import schedule

GRID = model.GRID
FULL_SCALE = 32767


def frequencies():
    index = np.arange(GRID)
    return np.where(index < GRID // 2, index, index - GRID)


def channel(rng, rms, spread=6.0, paths=4, offset=0.0):
    """Sum of a few paths at fractional delays (in 12.5 ns samples) with an exponential profile."""
    delays = offset + rng.uniform(-1.5, 1.5) + np.concatenate(([0.0], np.sort(rng.exponential(spread, paths - 1))))
    powers = np.exp(-(delays - delays[0]) / spread)
    gains = (rng.normal(size=paths) + 1j * rng.normal(size=paths)) * np.sqrt(powers / 2)
    response = (gains[None, :] * np.exp(-2j * np.pi * np.outer(frequencies(), delays) / GRID)).sum(axis=1)
    return response * rms / np.sqrt(np.mean(np.abs(response) ** 2))


def leakage(rng, users, magnitude=0.12):
    """Random c(u,v) with 14 fractional bits; absent users get values too, which must be ignored."""
    scale = 1 << model.COEFFICIENT_FRACTION
    coefficient = [[(0, 0)] * model.LANES for _ in range(model.LANES)]
    for u in range(model.LANES):
        for v in range(model.LANES):
            if u != v:
                value = magnitude * np.sqrt(rng.uniform()) * np.exp(2j * np.pi * rng.uniform())
                if u >= users or v >= users:
                    value = 1.5 * np.exp(2j * np.pi * rng.uniform())
                coefficient[u][v] = (int(round(value.real * scale)), int(round(value.imag * scale)))
    return coefficient


class Ppdu:
    def __init__(self, rng, users, symbols, rms=2500.0, snr_db=30.0, offset=0.0, spread=6.0,
                 config=None, reserved=0):
        self.users = users
        self.symbols = symbols
        self.config = config or model.Config()
        self.coefficient = leakage(rng, users)
        self.reserved = reserved
        scale = 1 << model.COEFFICIENT_FRACTION
        own = [channel(rng, rms, spread, int(rng.integers(3, 7)), offset) for _ in range(users)]

        # each despread lane carries the leakage that the rounds cancel
        self.lanes = []
        for u in range(users):
            lane = own[u].copy()
            for v in range(users):
                if v != u:
                    c_re, c_im = self.coefficient[u][v]
                    lane += complex(c_re, c_im) / scale * own[v]
            self.lanes.append(lane)

        sigma = rms * 10 ** (-snr_db / 20) / np.sqrt(2)
        matrix = model.P_MATRIX[symbols]
        self.received = []
        for n in range(symbols):
            value = sum(matrix[u, n] * self.lanes[u] for u in range(users))
            value = value + sigma * (rng.normal(size=GRID) + 1j * rng.normal(size=GRID))
            self.received.append(value)
        self.order = [np.arange(GRID) for _ in range(symbols)]

    def full_scale(self, overdrive=1.0):
        """Scales the tones so that the largest component lands on 32767 or -32768."""
        high = max(max(y.real.max(), y.imag.max()) for y in self.received)
        low = -min(min(y.real.min(), y.imag.min()) for y in self.received)
        factor = overdrive * min(FULL_SCALE / high, (FULL_SCALE + 1) / low)
        self.received = [y * factor for y in self.received]

    def shuffle(self, rng):
        self.order = [rng.permutation(GRID) for _ in range(self.symbols)]

    def descriptor(self):
        return model.encode_descriptor(self.users, self.symbols.bit_length() - 1, self.coefficient,
                                       self.reserved)

    def tones(self, allow_clip=False):
        """(last, symbol, index, I, Q) in send order."""
        result = []
        for n in range(self.symbols):
            real = np.round(self.received[n].real).astype(np.int64)
            imag = np.round(self.received[n].imag).astype(np.int64)
            clipped = (np.clip(real, -32768, 32767), np.clip(imag, -32768, 32767))
            if not allow_clip and (np.any(clipped[0] != real) or np.any(clipped[1] != imag)):
                raise ValueError("tone outside 16 bits in a case without clipping")
            for index in self.order[n]:
                result.append([0, n, int(index), int(clipped[0][index]), int(clipped[1][index])])
        result[-1][0] = 1
        return result


def descriptor_beats(beats, last_at=None):
    """Beats as (last, data); last is on the final beat unless last_at says otherwise."""
    if last_at is None:
        last_at = len(beats) - 1
    return [(1 if position == last_at else 0, data) for position, data in enumerate(beats)]


def case_workload(rng):
    ppdus = [Ppdu(rng, 4, 4) for _ in range(4)]
    return dict(ppdus=ppdus)


def case_users_one(rng):
    first = Ppdu(rng, 1, 1, config=model.Config(start=0, length=1))
    second = Ppdu(rng, 1, 1, config=model.Config(start=496, length=64))
    return dict(ppdus=[first, second])


def case_users_two(rng):
    # the first channel is delayed into a mid-grid window
    first = Ppdu(rng, 2, 2, offset=212.0, config=model.Config(start=200, length=64))
    second = Ppdu(rng, 2, 4, config=model.Config(start=490, length=40))
    for ppdu in (first, second):
        ppdu.shuffle(rng)
    return dict(ppdus=[first, second])


def case_window_wrap(rng):
    first = Ppdu(rng, 3, 4, offset=-12.0, spread=8.0, config=model.Config(start=480, length=64))
    second = Ppdu(rng, 3, 4, offset=-2.0, config=model.Config(start=511, length=17))
    # four users whose channels start just before tone 0, in a window of taps 500 to 511 and 0 to 51
    third = Ppdu(rng, 4, 4, offset=-6.0, config=model.Config(start=500, length=64))
    return dict(ppdus=[first, second, third])


def case_back_to_back(rng):
    reserved = int(rng.integers(1, 1 << 60))
    ppdus = [Ppdu(rng, 4, 4, reserved=reserved), Ppdu(rng, 1, 1, reserved=reserved),
             Ppdu(rng, 2, 2, reserved=reserved)]
    return dict(ppdus=ppdus)


def case_full_scale(rng):
    one = Ppdu(rng, 1, 1)
    one.full_scale()
    two = Ppdu(rng, 2, 2)
    two.full_scale()
    corner = Ppdu(rng, 1, 4)
    corner.full_scale(overdrive=1.4)
    unscaled = Ppdu(rng, 2, 2, config=model.Config(scale_inverse=0x000, scale_forward=0x000))
    return dict(ppdus=[one, two, corner, unscaled], clip=True)


def case_backpressure(rng):
    return dict(ppdus=[Ppdu(rng, 2, 2), Ppdu(rng, 1, 1)])


def case_errors(rng):
    first = Ppdu(rng, 1, 2)
    second = Ppdu(rng, 2, 2)
    junk = [int(value) for value in rng.integers(0, 1 << 62, size=9)]

    stream = []
    stream += descriptor_beats(junk[:3])
    stream += descriptor_beats(junk[:6])
    stream += descriptor_beats(junk[:9], last_at=8)
    stream += descriptor_beats(first.descriptor())
    bad_code = first.descriptor()
    bad_code[0] = (bad_code[0] & ~0xC) | 0xC
    stream += descriptor_beats(bad_code)
    too_many = model.encode_descriptor(3, 1, first.coefficient)
    stream += descriptor_beats(too_many)
    stream += descriptor_beats(second.descriptor())

    # first PPDU stops 212 tones short in its second symbol
    tones_first = first.tones()[:GRID + 300]
    tones_first[-1][0] = 1

    # second PPDU: one tone labelled symbol 0 and one labelled symbol 3 inside symbol 1
    tones_second = second.tones()
    tones_second[GRID + 100][1] = 0
    tones_second[GRID + 200][1] = 3
    return dict(ppdus=[first, second], stream=stream, tones=tones_first + tones_second)


def case_config_change(rng):
    configs = [model.Config(start=490, length=48, scale_inverse=0x0FF, scale_forward=0x100),
               model.Config(start=500, length=40, scale_inverse=0x1FF, scale_forward=0x000),
               model.Config(start=3, length=100, scale_inverse=0x1FE, scale_forward=0x001)]
    ppdus = [Ppdu(rng, 2, 2, config=config) for config in configs]
    alternate = [model.Config()] + configs[:-1]
    return dict(ppdus=ppdus, alternate=alternate)


CASES = {
    "workload": (case_workload, 0),
    "users_one": (case_users_one, 0),
    "users_two": (case_users_two, 0),
    "window_wrap": (case_window_wrap, 0),
    "back_to_back": (case_back_to_back, 0),
    "full_scale": (case_full_scale, model.DESPREAD_SAT | model.ENGINE_SAT),
    "backpressure": (case_backpressure, 0),
    "errors": (case_errors, model.TONE_COUNT | model.SYMBOL_INDEX | model.DESC_FRAMING),
    "config_change": (case_config_change, 0),
}


def tone_word(tone):
    last, symbol, index, real, imag = tone
    return (last << 47) | ((symbol & 3) << 44) | ((index & 0x1FF) << 32) | ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def latency_bits(timings, updates=()):
    return [model.latency_check(timing.latency, timing.last_word, updates) for timing in timings]


def build(name, width):
    maker, wanted = CASES[name]
    rng = np.random.default_rng(zlib.crc32(name.encode()))
    case = maker(rng)
    ppdus = case["ppdus"]
    configs = [ppdu.config for ppdu in ppdus]
    stream = case.get("stream")
    if stream is None:
        stream = []
        for ppdu in ppdus:
            stream += descriptor_beats(ppdu.descriptor())
    tones = case.get("tones")
    if tones is None:
        tones = []
        for ppdu in ppdus:
            tones += ppdu.tones(allow_clip=case.get("clip", False))

    results, status = model.run_case(stream, tones, configs, width)

    alternate = None
    if "alternate" in case:
        alternate, _ = model.run_case(stream, tones, case["alternate"], width)
        for number, (own, other) in enumerate(zip(results, alternate)):
            if own.words == other.words:
                raise ValueError("%s: PPDU %d does not tell the configurations apart" % (name, number))

    previous = 0
    plan = []
    for result in results:
        plan.append(dict(users=result.descriptor.users, symbols=result.descriptor.symbols,
                         tones=result.tone_count, beats=result.descriptor_beats - previous,
                         start=result.config.start, length=result.config.length))
        previous = result.descriptor_beats
    timings = schedule.run_schedule(plan)

    # cases assume the reset LATENCY_LIMIT
    for result, bits in zip(results, latency_bits(timings)):
        result.status |= bits
        status |= bits
    if status != wanted:
        raise ValueError("%s: status %#x, wanted %#x" % (name, status, wanted))
    return dict(stream=stream, tones=tones, configs=configs, results=results, status=status,
                alternate=alternate, timings=timings)


def write_case(directory, case, width):
    os.makedirs(directory, exist_ok=True)
    results = case["results"]
    meta = [len(results), len(case["tones"]), len(case["stream"]), case["status"], width, len(case["configs"])]
    write_lines(os.path.join(directory, "meta.hex"), meta, 8)
    write_lines(os.path.join(directory, "desc.hex"), [(last << 64) | data for last, data in case["stream"]], 17)
    write_lines(os.path.join(directory, "tones.hex"), [tone_word(tone) for tone in case["tones"]], 12)
    write_lines(os.path.join(directory, "config.hex"), [config.word() for config in case["configs"]], 16)
    write_lines(os.path.join(directory, "expect.hex"), [word for result in results for word in result.words], 32)
    if case["alternate"] is not None:
        write_lines(os.path.join(directory, "expect_alt.hex"),
                    [word for result in case["alternate"] for word in result.words], 32)
    write_lines(os.path.join(directory, "latency.hex"), [timing.latency for timing in case["timings"]], 8)


def main():
    parser = argparse.ArgumentParser(description="writes the test cases of the channel estimator")
    parser.add_argument("--width", type=int, default=11, choices=range(11, 15))
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--case", action="append", choices=sorted(CASES))
    arguments = parser.parse_args()

    print("%-14s %5s %6s %5s %7s  %-20s %-20s %s" % ("case", "PPDUs", "tones", "beats", "status", "users/symbols",
                                                     "status of each PPDU", "latency"))
    for name in arguments.case or CASES:
        case = build(name, arguments.width)
        write_case(os.path.join(arguments.out, name), case, arguments.width)
        shapes = " ".join("%d/%d" % (r.descriptor.users, r.descriptor.symbols) for r in case["results"])
        own = " ".join("%#x" % r.status for r in case["results"])
        latencies = " ".join(str(timing.latency) for timing in case["timings"])
        print("%-14s %5d %6d %5d %#7x  %-20s %-20s %s" % (name, len(case["results"]), len(case["tones"]),
                                                         len(case["stream"]), case["status"], shapes, own,
                                                         latencies))


if __name__ == "__main__":
    main()
