#!/usr/bin/env python3

import json
import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_twiddle  # noqa: E402
import txcal_model as model  # noqa: E402

WORKLOAD = model.Config(depth=5, dwell=0, iterations=2, latency=8, slot_base=1)
PHASE_ERRORS = model.Dac([18, -10, 4, -12], [900, -600, 300, -600])


# FLOATING-POINT REFERENCES

def dft_reference(bins, depth):
    """Phase q's 512-point response, transformed with an FFT and scaled as the store holds it."""
    spectrum = np.zeros((4, 16), dtype=complex)
    for q in range(4):
        response = np.zeros(512)
        for lag in range(16):
            row = (q + lag) % 4
            response[32 * lag:32 * lag + 32] = bins[32 * row:32 * row + 32, lag]
        spectrum[q] = np.fft.fft(response)[:16] * 32767 / 2.0 ** (15 + depth)
    return spectrum


def transform_error_bound(bins, depth):
    """Twiddles are within half an LSB of 32767 exp(-j theta) per part, and the result is rounded once."""
    largest = 0
    for q in range(4):
        total = sum(np.abs(bins[32 * ((q + lag) % 4):32 * ((q + lag) % 4) + 32, lag]).sum()
                    for lag in range(16))
        largest = max(largest, total)
    return np.sqrt(0.5) * (largest / 2.0 ** (15 + depth) + 1)


def as_complex(spectrum):
    return np.array([[complex(*spectrum[q][k]) for k in range(16)] for q in range(4)])


def gauss_newton_reference(spectrum, estimates):
    """A and b from exact derivatives of the weighted aligned residual, in the build's scale."""
    measured = as_complex(spectrum)
    omega = 2 * np.pi * np.arange(16) / 16
    delay = np.array(estimates[:4]) / 1024
    gain = np.array(estimates[4:]) / 16384
    aligned = measured * np.exp(1j * np.outer(delay, omega)) / gain[:, None]
    mean = aligned.mean(axis=0)

    matrix = np.zeros((8, 8))
    rhs = np.zeros(8)
    for k in range(16):
        for q in range(4):
            residual = aligned[q, k] - mean[k]
            jacobian = np.zeros(8, dtype=complex)
            for p in range(4):
                coupling = (mean[k] if p == q else 0) - aligned[p, k] / 4
                jacobian[p] = 1j * omega[k] * coupling / 1024
                jacobian[4 + p] = -coupling / gain[p] / 16384
            matrix += np.real(np.outer(jacobian.conj(), jacobian))
            rhs -= np.real(jacobian.conj() * residual)

    penalty = np.zeros((8, 8))
    penalty[:4, :4] = penalty[4:, 4:] = model.PENALTY
    return matrix * 2.0 ** 16 + penalty, rhs * 2.0 ** 16, np.sqrt((np.abs(aligned) ** 2).sum())


def deviations(codes, targets):
    codes = np.array(codes, dtype=float)
    targets = np.array(targets, dtype=float)
    return (codes - codes.mean()) - (targets - targets.mean())


# TESTS

class Transform(unittest.TestCase):

    def check(self, bins, depth):
        got = as_complex(model.transform(bins, depth))
        want = dft_reference(bins, depth)
        error = np.abs(got - want).max()
        self.assertLessEqual(error, transform_error_bound(bins, depth))
        return error

    def test_measured_bins(self):
        lane = model.Lane()
        bins = model.measure(WORKLOAD.clamped(), PHASE_ERRORS, model.Codes(), lane.pulse)
        self.check(bins, 5)

    def test_random_full_scale_bins(self):
        generator = np.random.default_rng(7)
        for depth in (0, 8, 16):
            limit = 1533 << depth
            bins = generator.integers(-limit, limit + 1, size=(128, 16))
            self.check(bins, depth)

    def test_comparison_rejects_a_wrong_transform(self):
        lane = model.Lane()
        bins = model.measure(WORKLOAD.clamped(), PHASE_ERRORS, model.Codes(), lane.pulse)
        wrong = bins.copy()
        wrong[:, 1] = bins[:, 2]
        got = as_complex(model.transform(wrong, 5))
        self.assertGreater(np.abs(got - dft_reference(bins, 5)).max(),
                           transform_error_bound(bins, 5))

    def test_tables_match_the_generators(self):
        self.assertEqual(model.twiddle_table(), gen_twiddle.table())
        with open(os.path.join(os.path.dirname(__file__), "ne_tables.json")) as handle:
            tables = json.load(handle)
        self.assertEqual(tables["coarse"], model.NE_COARSE)
        self.assertEqual(tables["fine"], model.NE_FINE)
        self.assertEqual(tables["omega"], model.NE_OMEGA)


class Build(unittest.TestCase):
    """A within 2^-10 of sqrt(A_ii A_jj), b within 2^-10 of sqrt(A_ii) |Z|, steps within 1 LSB + 1%."""

    def setUp(self):
        lane = model.Lane()
        bins = model.measure(WORKLOAD.clamped(), PHASE_ERRORS, model.Codes(), lane.pulse)
        self.spectrum = model.transform(bins, 5)

    def test_against_gauss_newton(self):
        for estimates in (model.ESTIMATES_AT_START,
                          [72, -40, 16, -48, 16610, 16233, 16459, 16235],
                          [500, -300, 100, -300, 20000, 14000, 16384, 15000]):
            matrix, rhs = model.build(self.spectrum, estimates)
            want_matrix, want_rhs, size = gauss_newton_reference(self.spectrum, estimates)
            diagonal = np.sqrt(np.diag(want_matrix))
            matrix_error = np.abs(np.array(matrix, dtype=float) - want_matrix)
            self.assertTrue((matrix_error <= np.outer(diagonal, diagonal) / 1024).all())
            rhs_error = np.abs(np.array(rhs, dtype=float) - want_rhs)
            self.assertTrue((rhs_error <= diagonal * size * 256 / 1024).all())

            result = model.solve(matrix, rhs)
            self.assertTrue(result.passed)
            want_step = np.linalg.solve(want_matrix, want_rhs)
            self.assertTrue((np.abs(np.array(result.step) - want_step)
                             <= 1 + np.abs(want_step) / 100).all(), (result.step, want_step))

    def test_common_modes_are_null(self):
        matrix, rhs = model.build(self.spectrum, [40, -8, 0, 12, 16500, 16300, 16384, 16200])
        delay_sum = sum(rhs[:4])
        self.assertEqual(delay_sum, 0)
        for i in range(8):
            penalty = 4 * model.PENALTY if i < 4 else 0
            self.assertEqual(sum(matrix[i][j] for j in range(4)), penalty)

    def test_pivot_floor(self):
        matrix = [[0] * 8 for _ in range(8)]
        self.assertFalse(model.solve(matrix, [0] * 8).passed)


class CodeUpdate(unittest.TestCase):

    def test_table_of_the_numerics(self):
        config = model.Config(delay_step=8, gain_step=8)
        rows = [(128, 12, 126, False), (128, -12, 129, False), (128, 200, 120, False),
                (252, -48, 255, True)]
        for code, estimate, expected, saturated in rows:
            codes = model.Codes([code] * 4, [128] * 4)
            new, flag = model.update_codes(codes, [estimate] * 4 + [16384] * 4, config)
            self.assertEqual((new.delay[0], flag), (expected, saturated))
        for code, estimate, expected, saturated in [(1, 16384 + 128, 0, True), (3, 16384 - 16, 3, False)]:
            codes = model.Codes([128] * 4, [code] * 4)
            new, flag = model.update_codes(codes, [0] * 4 + [estimate] * 4, config)
            self.assertEqual((new.gain[0], flag), (expected, saturated))


class SymbolSource(unittest.TestCase):

    def test_words_of_the_numerics(self):
        config = model.Config(depth=5, dwell=0, latency=8, offset_delay=4)
        self.assertEqual(model.word_value(config, 0), model.SCRAMBLE)
        self.assertEqual(model.word_value(config, 330), 0x229BA1A8BFD0B6A0142018DF9F204588)
        self.assertEqual(model.word_value(config, 329), model.word_value(config, 330))

    def test_window_peak_at_lag_two(self):
        lane = model.Lane()
        for latency, slot_base in ((4, 15), (19, 1)):
            config = model.replace(WORKLOAD, latency=latency, slot_base=slot_base).clamped()
            bins = model.measure(config, model.Dac(), model.Codes(), lane.pulse)
            for phase in range(4):
                for fine in range(8):
                    self.assertEqual(int(np.argmax(bins[32 * phase + fine])), 2)


class StrobeLevel(unittest.TestCase):
    """One pass strobe by strobe from the sampler rule, against the model's periodic shortcut."""

    words = {}

    def word(self, config, cycle, restart, parity, old_words):
        if cycle < restart:
            return old_words[cycle % len(old_words)]
        key = (config.depth, config.dwell, parity, cycle - restart)
        if key not in self.words:
            self.words[key] = model.word_value(config, cycle - restart)
        return self.words[key]

    def symbol(self, words, index):
        return (words[index // 64] >> (2 * (index % 64))) & 3

    def sample(self, config, dac, codes, pulse, words, slot, fine):
        delay = model.phase_delay(dac, codes)
        gain = model.phase_gain(dac, codes)
        value = 0
        for m in model.WINDOW:
            index = 64 + slot - m
            x = 256 * m + 8 * fine + dac.sampler_delay - delay[(slot - m) % 4]
            height = int(pulse[x]) if 0 <= x < model.PULSE_LENGTH else 0
            value += (2 * self.symbol(words, index) - 3) * gain[(slot - m) % 4] * height
        return max(-512, min(511, ((value * dac.sampler_gain + (1 << 39)) >> 40) + dac.sampler_offset))

    def run_pass(self, config, dac, phase, first_counted, pulse, wrong_parity=False):
        config = config.clamped()
        source = model.replace(config, offset_delay=config.offset_delay + int(wrong_parity))
        dwell = 1 << config.dwell
        slot = 4 * config.slot_base + phase
        restart = 1000
        strobe_parity = (restart - config.offset_delay) % 2
        parity = (config.latency + config.offset_delay) % 2
        generator = np.random.default_rng(first_counted + 10)
        old_words = [int.from_bytes(generator.bytes(16), "little") for _ in range(7)]
        bins = np.zeros((32, 16), dtype=np.int64)
        counted = 0
        strobe = restart - config.offset_delay + 2 * first_counted
        while counted < 32 + 32 * (1 << config.depth):
            if strobe % 2 == strobe_parity:
                cycle = strobe - config.latency
                words = [self.word(source, cycle + k, restart, parity ^ int(wrong_parity), old_words)
                         for k in (-1, 0, 1)]
                if cycle >= restart:
                    fine = ((cycle - restart) // (2 * dwell)) % 32
                    sample_slot = slot
                else:
                    fine, sample_slot = 31, (slot + 63) % 64
                value = self.sample(config, dac, model.Codes(), pulse, words, sample_slot, fine)
                if counted >= 32:
                    for lag in range(16):
                        level = 2 * self.symbol(words[:2], 64 + slot - lag) - 3
                        bins[fine, lag] += value * level
                counted += 1
            strobe += 1
        return bins

    def test_pass_matches_the_model(self):
        lane = model.Lane()
        dac = model.Dac([30, -12, 5, -20], [1500, -800, 200, -600], 17, 66000, 3)
        for depth, dwell, latency, slot_base in ((2, 0, 4, 15), (2, 1, 19, 1), (3, 5, 7, 8)):
            config = model.replace(WORKLOAD, depth=depth, dwell=dwell, latency=latency,
                                   slot_base=slot_base)
            want = model.measure(config.clamped(), dac, model.Codes(), lane.pulse)
            for phase in (0, 3):
                for first_counted in (-3, 0, 2):
                    got = self.run_pass(config, dac, phase, first_counted, lane.pulse)
                    self.assertTrue((got == want[32 * phase:32 * phase + 32]).all(),
                                    (depth, dwell, latency, slot_base, phase, first_counted))

    def test_comparison_rejects_the_wrong_parity(self):
        lane = model.Lane()
        config = model.replace(WORKLOAD, depth=2, latency=8)
        want = model.measure(config.clamped(), PHASE_ERRORS, model.Codes(), lane.pulse)
        got = self.run_pass(config, PHASE_ERRORS, 0, 0, lane.pulse, wrong_parity=True)
        self.assertFalse((got == want[:32]).all())


class ClosedLoop(unittest.TestCase):
    """The convergence rules of the numerics document, DAC and sampler model."""

    def loop(self, dac, runs=4):
        lane = model.Lane()
        return [lane.run(WORKLOAD, dac) for _ in range(runs)]

    def test_converges(self):
        for delay_error, gain_error in (([18, -10, 4, -12], [900, -600, 300, -600]),
                                        ([24, -24, 24, -24], [1536, -1536, 1536, -1536]),
                                        ([-20, 6, 22, -8], [-1400, 1500, 100, -200])):
            dac = model.Dac(delay_error, gain_error)
            delay_target = [128 - e / 2 for e in delay_error]
            gain_target = [128 - e / 128 for e in gain_error]
            previous = (deviations([128] * 4, delay_target), deviations([128] * 4, gain_target))
            for number, result in enumerate(self.loop(dac)):
                self.assertEqual(result.status, model.DONE)
                now = (deviations(result.codes.delay, delay_target),
                       deviations(result.codes.gain, gain_target))
                for before, after in zip(previous, now):
                    moving = np.abs(before) > 2
                    self.assertTrue((np.abs(after[moving]) < np.abs(before[moving])).all())
                    passed = (after[moving] * before[moving] < 0) & (np.abs(after[moving]) > 2)
                    self.assertFalse(passed.any())
                if number >= 2:
                    self.assertLessEqual(np.abs(now[0]).max(), 1)
                    self.assertLessEqual(np.abs(now[1]).max(), 1)
                self.assertLessEqual(abs(np.mean(result.codes.delay) - 128), 1)
                self.assertLessEqual(abs(np.mean(result.codes.gain) - 128), 1)
                previous = now

    def test_common_sampler_errors(self):
        reference = self.loop(PHASE_ERRORS, 3)
        corners = [(delay, gain, offset) for delay in (-127, 127) for gain in (62259, 68813)
                   for offset in (-2, 2)]
        for delay, gain, offset in corners + [(40, 67500, 0)]:
            dac = model.Dac(PHASE_ERRORS.delay_error, PHASE_ERRORS.gain_error, delay, gain, offset)
            for base, result in zip(reference, self.loop(dac, 3)):
                self.assertFalse(result.status & model.PIVOT)
                difference = np.array(result.codes.delay + result.codes.gain) - np.array(
                    base.codes.delay + base.codes.gain)
                self.assertLessEqual(np.abs(difference).max(), 1)


class Readback(unittest.TestCase):
    """READ_TAG, READ_TAG_ROW and READ_DATA of the interface note, Requests that meet."""

    @classmethod
    def setUpClass(cls):
        cls.lane = model.Lane()
        cls.lane.run(model.replace(WORKLOAD, depth=2, iterations=1, slot_base=2), PHASE_ERRORS)

    def test_pending_keeps_the_previous_row(self):
        lane = self.lane
        data = lane.readback(model.SPACE_SPECTRUM, 0, 9)
        self.assertEqual(data, model.spectrum_rows(lane.spectrum)[9])
        self.assertEqual(lane.readback_pending(), (0x01, 9, data))
        lane.readback(model.SPACE_BANK, 3, 37)
        self.assertEqual(lane.readback_pending(), (0x0C, 37, model.bank_rows(lane.bins)[3 * 128 + 37]))

    def test_rows_outside_the_stores_read_zero(self):
        lane = self.lane
        self.assertEqual(lane.readback(3, 0, 5), 0)
        self.assertEqual((lane.read_tag, lane.read_row), (0x83, 5))
        self.assertEqual(lane.readback(model.SPACE_NORMAL, 0, 70), 0)
        self.assertEqual(lane.readback(model.SPACE_BANK, 9, 3), 0)
        self.assertEqual(lane.read_tag, 0x80 | (9 << 2))

    def test_capture_returns_the_last_row_read_back(self):
        lane = model.Lane()
        config = model.replace(WORKLOAD, depth=2, iterations=1, slot_base=2)
        lane.run(config, PHASE_ERRORS)
        with self.assertRaises(ValueError):
            lane.readback(model.SPACE_SPECTRUM, 0, 40, capture=True)
        spectrum = lane.readback(model.SPACE_SPECTRUM, 0, 9)
        normal = lane.readback(model.SPACE_NORMAL, 0, 12)
        self.assertEqual(normal, lane.normal[12])
        self.assertEqual(lane.readback(model.SPACE_SPECTRUM, 0, 40, capture=True), spectrum)
        self.assertEqual((lane.read_tag, lane.read_row), (0x81, 40))
        self.assertEqual(lane.readback(model.SPACE_NORMAL, 0, 30, capture=True), normal)
        with self.assertRaises(ValueError):
            lane.readback(model.SPACE_BANK, 0, 3, capture=True)
        lane.run(config, PHASE_ERRORS)
        with self.assertRaises(ValueError):
            lane.readback(model.SPACE_NORMAL, 0, 30, capture=True)


if __name__ == "__main__":
    unittest.main()
