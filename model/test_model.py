import math
import unittest

import numpy as np

import chest_model as model
import generate_cases
import schedule

GRID = model.GRID
WIDE = 32


def quantized_twiddle(exponent, size):
    real, imag = model.twiddle(exponent, size)
    return complex(real, imag) / (1 << model.TWIDDLE_FRACTION)


def exact_twiddle(exponent, size):
    return np.exp(-2j * np.pi * exponent / size)


def reference_forward(x, twiddle):
    """Radix-2^2 decomposition in natural order, without rounding."""
    size = len(x)
    if size == 2:
        return np.array([x[0] + x[1], x[0] - x[1]])
    quarter = size // 4
    n3 = np.arange(quarter)
    result = np.zeros(size, dtype=complex)
    for k1 in range(2):
        for k2 in range(2):
            part = np.zeros(quarter, dtype=complex)
            for n1 in range(2):
                for n2 in range(2):
                    part += x[n3 + n1 * size // 2 + n2 * quarter] * (-1) ** (n1 * k1) * (-1j) ** (n2 * (k1 + 2 * k2))
            part *= np.array([twiddle(int(m), size) for m in n3 * (k1 + 2 * k2)])
            result[k1 + 2 * k2 + 4 * n3] = reference_forward(part, twiddle)
    return result


def random_block(rng, amplitude):
    return (rng.integers(-amplitude, amplitude, GRID), rng.integers(-amplitude, amplitude, GRID))


# a rounding of at most half an LSB in I and Q after the twiddles of pair p reaches an output
# through a transform of B/4 points
TWIDDLE_ROUNDING_BOUND = sum((GRID >> (2 * pair)) // 4 for pair in range(4)) * math.sqrt(0.5) * 1.001


class TransformTest(unittest.TestCase):
    def test_twiddles(self):
        self.assertEqual(model.twiddle(0, 8), (8192, 0))
        self.assertEqual(model.twiddle(1, 8), (5793, -5793))
        self.assertEqual(model.twiddle(128, 512), (0, -8192))
        self.assertEqual(model.twiddle(3, 8), (-5793, -5793))
        for pair in range(4):
            real, imag = model.TWIDDLES[pair]
            self.assertTrue(np.all(np.abs(real) < 1 << 14) and np.all(np.abs(imag) < 1 << 14))

    def test_impulse_rounding(self):
        real = np.zeros(GRID, dtype=np.int64)
        imag = np.zeros(GRID, dtype=np.int64)
        real[0], imag[0] = 1000, -1000
        status = model.Status()
        out_re, out_im = model.forward_transform(real, imag, 12, 0x1FF, status)
        # the impulse is the earlier operand wherever it is halved, so odd values round up:
        # 1000 runs 500 250 125 63 32 16 8 4 2, and -1000 ends at -1, in every bin
        self.assertTrue(np.all(out_re == 2) and np.all(out_im == -1))
        self.assertEqual(status.bits, 0)

    def test_reference_is_the_dft(self):
        rng = np.random.default_rng(1)
        x = rng.normal(size=GRID) + 1j * rng.normal(size=GRID)
        error = np.abs(reference_forward(x, exact_twiddle) - np.fft.fft(x)).max()
        self.assertLess(error, 1e-9)

    def test_forward_matches_numpy_fft(self):
        rng = np.random.default_rng(2)
        real, imag = random_block(rng, 1 << 20)
        status = model.Status()
        out_re, out_im = model.forward_transform(real, imag, WIDE, 0, status)
        expected = np.fft.fft(real + 1j * imag)
        error = out_re + 1j * out_im - expected
        # four 13-bit twiddle products on every path, each within 2^-14 in I and Q
        limit = 2 * math.sqrt(2) * 2.0 ** -14
        self.assertLess(np.sqrt(np.mean(np.abs(error) ** 2)) / np.sqrt(np.mean(np.abs(expected) ** 2)), limit)
        self.assertEqual(status.bits, 0)

    def test_forward_exact_up_to_rounding(self):
        rng = np.random.default_rng(3)
        real, imag = random_block(rng, 1 << 20)
        status = model.Status()
        out_re, out_im = model.forward_transform(real, imag, WIDE, 0, status)
        expected = reference_forward(real + 1j * imag, quantized_twiddle)
        self.assertLessEqual(np.abs(out_re + 1j * out_im - expected).max(), TWIDDLE_ROUNDING_BOUND)
        self.assertEqual(status.bits, 0)

    def test_inverse_exact_up_to_rounding(self):
        rng = np.random.default_rng(4)
        real, imag = random_block(rng, 1 << 20)
        out_re, out_im = model.inverse_transform(real, imag, WIDE, 0, model.Status())
        expected = np.conj(reference_forward(np.conj(real + 1j * imag), quantized_twiddle))
        self.assertLessEqual(np.abs(out_re + 1j * out_im - expected).max(), TWIDDLE_ROUNDING_BOUND)
        self.assertLess(np.abs(out_re + 1j * out_im - GRID * np.fft.ifft(real + 1j * imag)).max(),
                        1e-4 * GRID * (1 << 20))

    def test_scaled_forward(self):
        rng = np.random.default_rng(5)
        real, imag = random_block(rng, 1 << 20)
        out_re, out_im = model.forward_transform(real, imag, WIDE, 0x1FF, model.Status())
        expected = reference_forward(real + 1j * imag, quantized_twiddle) / GRID
        # each of nine halvings and four products adds at most half an LSB in I and Q
        self.assertLessEqual(np.abs(out_re + 1j * out_im - expected).max(), 13 * math.sqrt(0.5))

    def test_round_trip(self):
        rng = np.random.default_rng(6)
        width = 24
        real, imag = random_block(rng, 1 << 20)
        status = model.Status()
        taps_re, taps_im = model.inverse_transform(real, imag, width, 0x1FF, status)
        back_re, back_im = model.forward_transform(taps_re, taps_im, width, 0x000, status)
        error = np.abs(back_re + 1j * back_im - (real + 1j * imag))
        self.assertLess(error.max(), 2e-3 * (1 << 20))
        self.assertEqual(status.bits, 0)

    def test_unscaled_inverse_saturates(self):
        rng = np.random.default_rng(7)
        real, imag = random_block(rng, 1 << 10)
        status = model.Status()
        model.inverse_transform(real, imag, 12, 0x000, status)
        self.assertEqual(status.bits, model.ENGINE_SAT)
        status = model.Status()
        model.inverse_transform(real, imag, 12, 0x1FF, status)
        self.assertEqual(status.bits, 0)

    def test_truncation_window(self):
        impulse_re = np.zeros(GRID, dtype=np.int64)
        impulse_im = np.zeros(GRID, dtype=np.int64)
        out_re, out_im = model.smooth(impulse_re + 256, impulse_im, model.Config(start=511, length=2), 12,
                                      model.Status())
        # a flat channel is a single tap at 0, which the window 511 to 0 keeps
        self.assertTrue(np.all(out_re == 256) and np.all(out_im == 0))
        out_re, out_im = model.smooth(impulse_re + 256, impulse_im, model.Config(start=1, length=64), 12,
                                      model.Status())
        self.assertTrue(np.all(out_re == 0) and np.all(out_im == 0))

    def test_window_taken_modulo_512(self):
        # taps at 505 and 10: the window from 500 with 64 taps keeps both, one cut at 511 loses tap 10
        k = np.arange(GRID)
        response = 600 * np.exp(-2j * np.pi * k * 505 / GRID) + 400 * np.exp(-2j * np.pi * k * 10 / GRID)
        x_re = np.round(response.real).astype(np.int64)
        x_im = np.round(response.imag).astype(np.int64)
        for length, bound in ((64, 8), (12, None)):
            out_re, out_im = model.smooth(x_re, x_im, model.Config(start=500, length=length), 12, model.Status())
            error = np.max(np.abs((out_re - x_re) + 1j * (out_im - x_im)))
            if bound is None:
                self.assertGreater(error, 300)
            else:
                self.assertLess(error, bound)


class DespreadTest(unittest.TestCase):
    def capture(self, users, symbols, channel_re, channel_im, order, matrix=None):
        matrix = model.P_MATRIX[symbols] if matrix is None else matrix
        tones = []
        for n in range(symbols):
            received_re = sum(matrix[u, n] * channel_re[u] for u in range(users))
            received_im = sum(matrix[u, n] * channel_im[u] for u in range(users))
            for index in order[n]:
                tones.append((0, n, int(index), int(received_re[index]), int(received_im[index])))
        status = model.Status()
        capture = model.Capture()
        descriptor = model.Descriptor(users, symbols)
        h0 = capture.run(tones, descriptor, status)
        return h0, capture, status

    def test_known_channel(self):
        rng = np.random.default_rng(8)
        for symbols in (1, 2, 4):
            for users in range(1, symbols + 1):
                limit = 32767 // (users * symbols)
                channel_re = symbols * rng.integers(-limit, limit, (users, GRID))
                channel_im = symbols * rng.integers(-limit, limit, (users, GRID))
                order = [rng.permutation(GRID) for _ in range(symbols)]
                (h0_re, h0_im), capture, status = self.capture(users, symbols, channel_re, channel_im, order)
                self.assertTrue(np.array_equal(h0_re, channel_re) and np.array_equal(h0_im, channel_im),
                                "users %d symbols %d" % (users, symbols))
                self.assertTrue(np.all(capture.real[users:] == 0) and np.all(capture.imag[users:] == 0))
                self.assertEqual(status.bits, 0)

    def test_saturating_corner(self):
        full = np.full((1, GRID), 32767)
        (h0_re, _), _, status = self.capture(1, 4, full, full, [np.arange(GRID)] * 4)
        self.assertTrue(np.all(h0_re == 32767))
        self.assertEqual(status.bits, model.DESPREAD_SAT)
        (h0_re, _), _, status = self.capture(1, 4, -full, -full, [np.arange(GRID)] * 4)
        self.assertTrue(np.all(h0_re == -32768))
        self.assertEqual(status.bits, 0)

    def test_tone_errors(self):
        tones = [(0, n, k, 400, -400) for n in range(2) for k in range(GRID)]
        tones[GRID + 7] = (0, 3, 7, 9000, 9000)
        tones[GRID + 9] = (0, 0, 9, 800, 0)
        tones = tones[:GRID + 20]
        status = model.Status()
        h0_re, _ = model.Capture().run(tones, model.Descriptor(1, 2), status)
        self.assertEqual(status.bits, model.TONE_COUNT | model.SYMBOL_INDEX)
        self.assertEqual((h0_re[0, 7], h0_re[0, 9], h0_re[0, 8], h0_re[0, 100]), (200, 400, 0, 200))


class DescriptorTest(unittest.TestCase):
    def good(self, users=2, code=1):
        coefficient = [[(u * 4 + v, -(u * 4 + v)) for v in range(4)] for u in range(4)]
        beats = model.encode_descriptor(users, code, coefficient)
        return [(int(i == 6), beat) for i, beat in enumerate(beats)]

    def test_good_descriptor(self):
        status = model.Status()
        (descriptor, beats), = model.parse_descriptors(self.good(), status)
        self.assertEqual((descriptor.users, descriptor.symbols, beats, status.bits), (2, 2, 7, 0))
        self.assertEqual(descriptor.coefficient[3][2], (14, -14))
        self.assertEqual(descriptor.coefficient[1][0], (4, -4))

    def test_framing_errors(self):
        early = [(0, 1), (1, 2)]
        late = [(0, beat) for _, beat in self.good()] + [(0, 5), (1, 6)]
        code = self.good(code=3)
        users = self.good(users=4, code=1)
        for stream in (early, late, code, users):
            status = model.Status()
            accepted = model.parse_descriptors(stream + self.good(), status)
            self.assertEqual(status.bits, model.DESC_FRAMING)
            self.assertEqual([d.users for d, _ in accepted], [2])
            self.assertEqual(accepted[0][1], len(stream) + 7)


class CancellationTest(unittest.TestCase):
    def test_engine_input(self):
        descriptor = model.Descriptor(2, 2)
        descriptor.coefficient[0][1] = (8192, 0)
        descriptor.coefficient[1][0] = (0, 4096)
        h0 = (np.array([[1000], [1000]]), np.array([[0], [0]]))
        previous = (np.array([[64], [2000]]), np.array([[0], [0]]))
        status = model.Status()
        x0 = model.engine_input(h0[0], h0[1], previous, descriptor, 0, 12, status)
        x1 = model.engine_input(h0[0], h0[1], previous, descriptor, 1, 12, status)
        # user 0: 1000 - 0.5 * 2000 = 0; user 1: 1000 - 0.25j * 64 = 1000 - 16j, then 16 to 12 bits
        self.assertEqual((int(x0[0][0]), int(x0[1][0])), (0, 0))
        self.assertEqual((int(x1[0][0]), int(x1[1][0])), (63, -1))
        self.assertEqual(status.bits, 0)


class ScheduleTest(unittest.TestCase):
    def test_budget(self):
        rows, timing = schedule.budget(4, 4)
        self.assertEqual(rows[-1][1], timing.latency)
        self.assertLessEqual(timing.latency, 15000)
        self.assertTrue(all(r.wait == 0 for r in timing.rounds))

    def test_tap_buffer(self):
        for users in (2, 3, 4):
            for start in range(0, GRID, 7):
                block = schedule.run_round(0, users, start, 64)
                self.assertLessEqual(block.buffer_peak, schedule.PIPELINE["tap_buffer"])



class LatencyLimitTest(unittest.TestCase):
    def test_limit_at_latency(self):
        _, timing = schedule.budget(4, 4)
        self.assertEqual(timing.latency, 14415)
        self.assertEqual(model.latency_status(timing.latency, 14415), 0)
        self.assertEqual(model.latency_status(timing.latency, 14414), model.LATENCY_OVER)
        self.assertEqual(model.latency_status(timing.latency), 0)

    def test_limit_zero(self):
        self.assertEqual(model.latency_status(1, 0), model.LATENCY_OVER)
        for users, symbols in ((1, 1), (2, 2), (3, 4), (4, 4)):
            _, timing = schedule.budget(users, symbols)
            self.assertEqual(model.latency_status(timing.latency, 0), model.LATENCY_OVER)

    def test_limit_full(self):
        self.assertEqual(model.latency_status(65535, 65535), 0)
        self.assertEqual(model.latency_status(65536, 65535), model.LATENCY_OVER)
        _, timing = schedule.budget(4, 4)
        self.assertEqual(model.latency_status(timing.latency, 65535), 0)
        for limit in (-1, 65536):
            with self.assertRaises(ValueError):
                model.latency_status(100, limit)

    def test_write_strobes(self):
        self.assertEqual(model.write_latency_limit(15000, 0xABCD1234, 0b0001), 0x3A34)
        self.assertEqual(model.write_latency_limit(15000, 0xABCD1234, 0b0010), 0x1298)
        self.assertEqual(model.write_latency_limit(15000, 0xABCD1234, 0b1111), 0x1234)
        self.assertEqual(model.write_latency_limit(15000, 0xABCD1234, 0b1100), 15000)

    def test_limit_taken_at_update_edge(self):
        # est_last accepted in cycle 1000: writes held from edges 1001 and 1002, which end that
        # cycle and the next, are used, and one held from edge 1003 is not
        self.assertEqual(model.latency_check(14415, 1000, [(1001, 14414)]), model.LATENCY_OVER)
        self.assertEqual(model.latency_check(14415, 1000, [(1002, 14414)]), model.LATENCY_OVER)
        self.assertEqual(model.latency_check(14415, 1000, [(1003, 14414)]), 0)
        self.assertEqual(model.latency_check(14415, 1000, [(990, 100), (1002, 14415)]), 0)
        self.assertEqual(model.latency_check(14415, 1000, [(990, 100), (1003, 14415)]), model.LATENCY_OVER)

    def test_case_status(self):
        case = generate_cases.build("users_one", 11)
        latencies = [timing.latency for timing in case["timings"]]
        self.assertEqual(latencies, [6813, 7371])
        self.assertEqual([result.status for result in case["results"]], [0, 0])
        first, second = case["timings"]
        held = [(first.last_word - 5, 6813), (second.last_word + 1, 7370)]
        self.assertEqual(generate_cases.latency_bits(case["timings"], held), [0, model.LATENCY_OVER])
        held = [(first.last_word + 1, 6812), (second.last_word + 3, 65535)]
        self.assertEqual(generate_cases.latency_bits(case["timings"], held),
                         [model.LATENCY_OVER, model.LATENCY_OVER])
        held = [(first.last_word + 1, 6812), (second.last_word + 2, 65535)]
        self.assertEqual(generate_cases.latency_bits(case["timings"], held), [model.LATENCY_OVER, 0])

    def test_parameters(self):
        self.assertEqual(model.parameters(11), 0x1B)
        self.assertEqual(model.parameters(14), 0x1E)


if __name__ == "__main__":
    unittest.main()
