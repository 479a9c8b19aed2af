import argparse
from collections import deque
from dataclasses import dataclass

GRID = 512


def _bit_reverse(value, bits=9):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


BIT_REVERSE = [_bit_reverse(t) for t in range(GRID)]

# pipeline figures in clk cycles
# figures measured on the RTL, except those in PLANNED, which are still the plan's or estimates
PIPELINE = {
    "capture_write": 6,          # last tone accepted to the first cycle in which round 1 may start
    "read_lead": 5,             # round start (first despread and bank read) to the first engine input
    "engine_depth": 530,         # D_ENGINE, engine input of a position to its output
    "lane_merge": 2,             # last engine output of a round to the first cycle of the next round
    "tap_write": 1,              # engine output to its request at the tap memory
    "tap_buffer": 16,            # write buffer entries
    "block_ready": 3,            # last output of an inverse transform to its user's taps ready
    "write_ready": 2,            # last tap write of a user to its taps ready
    "forward_lead": 6,           # taps ready, with the engine input free, to the first forward input
    "forward_read": 4,           # tap read of a forward position to its engine input
    "handoff": 2,                # end of round 3 to the first estimate word
    "readout_words": 512,        # estimate words, one a cycle with est_ready high
    "readout_release": 2,        # est_last accepted to the first cycle of the next PPDU's round 2
    "capture_release": 1,        # last despread read to the first cycle with tone_ready high
    "descriptor_release": 1,     # round 1 start to the first cycle with desc_ready high
    "descriptor_to_tone": 1,     # last descriptor beat accepted to the first cycle with tone_ready high
    "tone_interval": 2,          # at most one tone every two cycles
}

PLANNED = {"descriptor_release", "descriptor_to_tone"}


@dataclass
class Round:
    start: int
    inverse: list
    forward: list
    end: int
    buffer_peak: int
    last_despread_read: int
    wait: int


@dataclass
class PpduTiming:
    first_tone: int
    last_tone: int
    rounds: list
    first_word: int
    last_word: int
    latency: int
    buffer_peak: int


def window_taps(start, length):
    length = min(max(length, 1), 64)
    return [n for n in range(GRID) if (n - start) % GRID < length]


def tap_buffer(writes, reads):
    """writes: (cycle, user) requests in cycle order; reads: cycles with a tap read.
    Returns the cycle of each user's last write and the peak number of waiting entries."""
    queue = deque()
    last = {}
    peak = 0
    position = 0
    cycle = writes[0][0] if writes else 0
    while position < len(writes) or queue:
        if not queue and writes[position][0] > cycle:
            cycle = writes[position][0]
        while position < len(writes) and writes[position][0] == cycle:
            queue.append(writes[position][1])
            position += 1
        if queue and cycle not in reads:
            last[queue.popleft()] = cycle
        peak = max(peak, len(queue))
        cycle += 1
    return last, peak


def run_round(start, users, window_start, window_length, pipeline=PIPELINE):
    depth = pipeline["engine_depth"]
    first = start + pipeline["read_lead"]
    inverse = [first + GRID * user for user in range(users)]
    taps = window_taps(window_start, window_length)
    in_window = set(taps)

    writes = []
    for user, begin in enumerate(inverse):
        for position in range(GRID):
            if BIT_REVERSE[position] in in_window:
                writes.append((begin + depth + position + pipeline["tap_write"], user))
    writes.sort()

    # forward transforms once their taps are ready
    reads = set()
    forward = []
    engine_free = inverse[-1] + GRID
    wait = 0
    for user in range(users):
        last, _ = tap_buffer(writes, reads)
        ready = inverse[user] + GRID - 1 + depth + pipeline["block_ready"]
        if user in last:
            ready = max(ready, last[user] + pipeline["write_ready"])
        begin = max(engine_free, ready + pipeline["forward_lead"])
        wait += begin - engine_free
        forward.append(begin)
        reads.update(begin - pipeline["forward_read"] + n for n in taps)
        engine_free = begin + GRID

    _, peak = tap_buffer(writes, reads)
    end = forward[-1] + GRID - 1 + depth + pipeline["lane_merge"]
    last_read = inverse[-1] + GRID - 1 - pipeline["read_lead"]
    return Round(start, inverse, forward, end, peak, last_read, wait)


def run_schedule(ppdus, pipeline=PIPELINE):
    """ppdus: dicts with users, symbols, tones (tone count), beats (descriptor beats offered since
    the previous good descriptor, its own included), start and length (tap window).
    Tones and descriptor beats are offered in every cycle and est_ready is held high."""
    timings = []
    descriptor_from = 0
    engine_free = None
    readout_done = None
    capture_free = 0
    for ppdu in ppdus:
        descriptor_done = descriptor_from + ppdu["beats"] - 1
        first_tone = max(descriptor_done + pipeline["descriptor_to_tone"], capture_free)
        last_tone = first_tone + pipeline["tone_interval"] * (ppdu["tones"] - 1)

        start = last_tone + pipeline["capture_write"]
        if engine_free is not None:
            start = max(start, engine_free)
        rounds = []
        for number in range(3):
            if number == 1 and readout_done is not None:
                start = max(start, readout_done + pipeline["readout_release"])
            rounds.append(run_round(start, ppdu["users"], ppdu["start"], ppdu["length"], pipeline))
            start = rounds[-1].end

        first_word = rounds[2].end + pipeline["handoff"]
        last_word = first_word + pipeline["readout_words"] - 1
        timings.append(PpduTiming(first_tone, last_tone, rounds, first_word, last_word,
                                  last_word - last_tone, max(r.buffer_peak for r in rounds)))

        descriptor_from = rounds[0].start + pipeline["descriptor_release"]
        engine_free = rounds[2].end
        readout_done = last_word
        capture_free = rounds[2].last_despread_read + pipeline["capture_release"]
    return timings


def budget(users=4, symbols=4, start=496, length=64, pipeline=PIPELINE):
    timing = run_schedule([dict(users=users, symbols=symbols, tones=GRID * symbols, beats=7,
                                start=start, length=length)], pipeline)[0]
    rows = [("last despread write", timing.rounds[0].start - timing.last_tone)]
    for number, block in enumerate(timing.rounds, 1):
        blocks = 2 * users * GRID
        drain = block.end - (block.forward[-1] + GRID)
        rows.append(("round %d: read lead %d, %d blocks %d, waits %d, drain and lane merge %d"
                     % (number, pipeline["read_lead"], 2 * users, blocks, block.wait, drain),
                     block.end - block.start))
        assert block.end - block.start == pipeline["read_lead"] + blocks + block.wait + drain
    rows.append(("hand-off to read-out", pipeline["handoff"]))
    rows.append(("read-out of %d tones" % GRID, pipeline["readout_words"] - 1))
    total = sum(cycles for _, cycles in rows)
    assert total == timing.latency
    rows.append(("total", total))
    return rows, timing


def print_table(rows):
    width = max(len(label) for label, _ in rows)
    for label, cycles in rows:
        print("%-*s %7d" % (width, label, cycles))


def main():
    parser = argparse.ArgumentParser(description="cycle schedule of the channel estimator")
    parser.add_argument("--users", type=int, default=4)
    parser.add_argument("--symbols", type=int, default=4)
    parser.add_argument("--start", type=int, default=496)
    parser.add_argument("--length", type=int, default=64)
    arguments = parser.parse_args()

    print("pipeline figures")
    for name, value in PIPELINE.items():
        print("  %-20s %4d  %s" % (name, value, "estimate" if name in PLANNED else "RTL"))
    print()

    rows, timing = budget(arguments.users, arguments.symbols, arguments.start, arguments.length)
    print("latency, %d users, %d symbols, window %d/%d, est_ready high"
          % (arguments.users, arguments.symbols, arguments.start, arguments.length))
    print_table(rows)
    print("margin to 15000: %d cycles (%.1f%%), tap buffer peak %d of %d"
          % (15000 - timing.latency, 100.0 * (15000 - timing.latency) / 15000,
             timing.buffer_peak, PIPELINE["tap_buffer"]))
    print()

    print("latency of one PPDU alone, window %d/%d" % (arguments.start, arguments.length))
    print("users  symbols  latency  tap buffer peak")
    for users in range(1, 5):
        for symbols in (1, 2, 4):
            if symbols < users:
                continue
            _, timing = budget(users, symbols, arguments.start, arguments.length)
            print("%5d  %7d  %7d  %15d" % (users, symbols, timing.latency, timing.buffer_peak))


if __name__ == "__main__":
    main()
