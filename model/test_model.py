"""Self-test of the reference model and the generated cases.

Usage: python3 -m unittest model/test_model.py
"""

import cmath
import contextlib
import io
import math
import os
import random
import shutil
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bluetail_model as model
import gen_cases

FULL = 32767

# The rounded 16-entry angle table leaves up to 3.6 binary-angle units of error in a rotation,
# which is 11.7 LSB of a Q1.15 coefficient at worst.
ROTATION_TOLERANCE = 12
VECTORING_TOLERANCE = 4


# Against the root's DFT a root coefficient's phase may be off by 3.6 binary-angle units from
# the rotation's angle table and by half a unit from rounding the angle of m.
SPECTRUM_TOLERANCE = 4.5


def preamble(root, shift, delay):
    """Subcarriers of a preamble at unit magnitude: the 839-point DFT of the root
    sequence cyclically shifted by shift, delayed by delay samples."""
    u = root % 839
    sequence = [cmath.exp(-1j * math.pi * u * n * (n + 1) / 839) for n in range(839)]
    shifted = [sequence[(n + shift) % 839] for n in range(839)]
    turns = [cmath.exp(-2j * math.pi * index / 839) for index in range(839)]
    spectrum = [sum(value * turns[n * k % 839] for n, value in enumerate(shifted)) / math.sqrt(839)
                for k in range(839)]
    return [value * cmath.exp(-2j * math.pi * k * delay / 839) for k, value in enumerate(spectrum)]


def turn(angle):
    return 2 * math.pi * angle / 65536


def distance(pair, value):
    return max(abs(pair[0] - value.real), abs(pair[1] - value.imag))


class ArithmeticTest(unittest.TestCase):
    def test_rounding(self):
        self.assertEqual(model.rnd(5, 1), 3)
        self.assertEqual(model.rnd(-5, 1), -2)
        self.assertEqual(model.rnd(-3, 1), -1)
        self.assertEqual(model.rnd(-7, 0), -7)
        self.assertEqual(model.rnd(3 << 14, 15), 2)

    def test_saturation(self):
        self.assertEqual(model.sat(40000, 16), 32767)
        self.assertEqual(model.sat(-40000, 16), -32768)
        self.assertEqual(model.clamp15(-32768), -32767)
        self.assertEqual(model.sat(1 << 31, 32), (1 << 31) - 1)

    def test_bit_reversal(self):
        self.assertEqual(model.bitrev10(1), 512)
        self.assertEqual(model.bitrev10(838), 0b0110001011)
        self.assertEqual(sorted(model.bitrev10(k) for k in range(1024)), list(range(1024)))

    def test_correlation_shift(self):
        shifts = {1: 0, 2: 1, 3: 2, 4: 2, 5: 3, 128: 7, 129: 8, 255: 8}
        for length, shift in shifts.items():
            self.assertEqual(model.clog2(length), shift)

    def test_angle_table(self):
        table = tuple(round(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)) for i in range(16))
        self.assertEqual(model.ATAN, table)


class CoefficientTest(unittest.TestCase):
    def test_rotation_sweep(self):
        worst = max(distance(model.cordic_rotate(angle), FULL * cmath.exp(1j * turn(angle)))
                    for angle in range(65536))
        self.assertLessEqual(worst, ROTATION_TOLERANCE)

    def test_root_coefficients(self):
        for root in (1, 2, 129, 838, 968):
            inverse = pow(root % 839, 837, 839)
            self.assertEqual(root * inverse % 839, 1)
            coefficients = model.zc_coefficients(root)
            self.assertEqual(len(coefficients), 839)
            for k in range(839):
                m = (k * k * inverse + k) * 420 % 839
                ideal = FULL * cmath.exp(2j * math.pi * m / 839)
                self.assertLessEqual(distance(coefficients[k], ideal), ROTATION_TOLERANCE + 1)

    # Root 0 has no inverse, and the table's 0 gives m(k) = k/2 mod 839.
    def test_root_zero(self):
        angles = [(k * 420 % 839 * 5119151 + 32768) >> 16 for k in range(839)]
        self.assertEqual(model.zc_angles(0), angles)
        self.assertEqual(model.zc_angles(839), angles)

    def test_root_spectrum(self):
        for root in (129, 619):
            spectrum = preamble(root, 0, 0.0)
            products = [complex(*c) * x.conjugate() for c, x in zip(model.zc_coefficients(root), spectrum)]
            mean = sum(product / abs(product) for product in products)
            worst = max(abs(cmath.phase(product * mean.conjugate())) for product in products)
            self.assertLess(worst * 65536 / (2 * math.pi), SPECTRUM_TOLERANCE)

    def test_twiddles(self):
        for stage in range(model.STAGES):
            for i in range(0, 512, 3):
                j = i % (1 << stage)
                ideal = FULL * cmath.exp(2j * math.pi * j / (1 << (stage + 1)))
                self.assertLessEqual(distance(model.twiddle(stage, i), ideal), ROTATION_TOLERANCE)


class TransformTest(unittest.TestCase):
    def test_inverse_transform(self):
        rng = random.Random(7)
        spectrum = [(rng.randint(-20000, 20000), rng.randint(-20000, 20000)) for _ in range(1024)]
        words = [None] * 1024
        for k, pair in enumerate(spectrum):
            words[model.bitrev10(k)] = pair
        profile, saturated = model.idft(words)
        self.assertFalse(saturated)
        for n in range(0, 1024, 61):
            ideal = sum(complex(*pair) * cmath.exp(2j * math.pi * k * n / 1024)
                        for k, pair in enumerate(spectrum)) / 1024
            self.assertLessEqual(distance(profile[n], ideal), 4)

    def profile_peak(self, root, shift, delay, amplitude):
        bins = [(round(amplitude * value.real), round(amplitude * value.imag))
                for value in preamble(root, shift, delay)]
        words, saturated = model.arrival(bins, model.zc_coefficients(root))
        self.assertFalse(saturated)
        profile, saturated = model.idft(words)
        self.assertFalse(saturated)
        magnitudes = [abs(complex(*pair)) for pair in profile]
        peak = max(range(1024), key=magnitudes.__getitem__)
        return peak, magnitudes[peak]

    def test_delayed_preamble(self):
        amplitude = 12000
        for root, shift, peak_bin in ((129, 0, 0), (25, 0, 317), (838, 0, 1000), (619, 517, 700), (16, 322, 45),
                                      (1, 838, 1023), (129, 46, 512)):
            delay = shift + peak_bin * 839 / 1024
            peak, magnitude = self.profile_peak(root, shift, delay, amplitude)
            self.assertEqual(peak, peak_bin, (root, shift))
            self.assertAlmostEqual(magnitude, amplitude * 839 / 1024, delta=40)

    # A preamble of shift C_v delayed by d samples peaks at 1024 * ((d - C_v) mod 839) / 839.
    def test_shifted_preamble(self):
        amplitude = 12000
        for root, shift, delay in ((619, 517, 0), (16, 13, 300), (129, 0, 0), (838, 838, 838), (1, 1, 0),
                                   (619, 0, 517), (16, 322, 322)):
            position = 1024 * ((delay - shift) % 839) / 839
            self.assertLess(abs(position - round(position)), 0.3)
            peak, magnitude = self.profile_peak(root, shift, delay, amplitude)
            self.assertEqual(peak, round(position) % 1024, (root, shift, delay))
            self.assertGreater(magnitude, 0.8 * amplitude * 839 / 1024)

    def test_arrival_clamps(self):
        bins = [(32767, 32767)] * 839
        coefficients = [(23170, -23170)] * 839
        _, saturated = model.arrival(bins, coefficients)
        self.assertTrue(saturated)


class VectoringTest(unittest.TestCase):
    def test_angle_sweep(self):
        for magnitude in (1e4, 1e6, 2e9, 8e9):
            for angle in range(0, 65536, 13):
                ci = round(magnitude * math.cos(turn(angle)))
                cq = round(magnitude * math.sin(turn(angle)))
                theta, ri, rq = model.vectoring(ci, cq)
                self.assertLessEqual(abs(model.signed16(theta - angle)), VECTORING_TOLERANCE)
                ideal = FULL * cmath.exp(1j * turn(theta))
                self.assertLessEqual(distance((ri, rq), ideal), ROTATION_TOLERANCE)

    def test_rotation_aligns_profile(self):
        profile = [(10000, 0)] * 1024
        coherent = [(0, 20000)] * 1024
        partial_i, partial_q, _ = model.correlate(coherent, profile, 1000, 40, 1)
        theta, ri, rq = model.vectoring(partial_i, partial_q)
        self.assertLessEqual(abs(model.signed16(theta - 16384)), VECTORING_TOLERANCE)
        added, saturated = model.accumulate_add(coherent, profile, (ri, rq))
        self.assertFalse(saturated)
        self.assertLessEqual(abs(added[0][0]), 10)
        self.assertAlmostEqual(added[0][1], 30000, delta=10)


class GroupTest(unittest.TestCase):
    def test_drift_decisions(self):
        group = model.Group()
        group.start()
        delta, error, unsteady = group.judge(1000, 0x800)
        self.assertEqual((delta, error, unsteady), (1000, None, False))
        group.add(1000, delta)
        delta, error, unsteady = group.judge(2100, 0x800)
        self.assertEqual((delta, error, unsteady), (1100, 100, False))
        group.add(2100, delta)
        delta, error, unsteady = group.judge(65000, 0x800)
        self.assertTrue(unsteady)
        self.assertEqual(error, model.signed16(65000 - 2100 - 1100))

    def test_length_saturates(self):
        group = model.Group()
        group.start()
        for _ in range(300):
            group.add(0, 0)
        self.assertEqual(group.length, 255)


class SearchTest(unittest.TestCase):
    def test_windows(self):
        power = [0] * 1024
        power[5] = power[9] = 700
        power[1020] = 900
        reports = model.search(power, 100, 64, 600)
        self.assertEqual(reports, [(0, 5, 700), (10, 1020, 900)])
        self.assertEqual(model.search(power, 100, 64, 700), [(10, 1020, 900)])
        self.assertEqual(model.report_words((10, 1020, 900)), ((10 << 10) | 1020, 900))

    def test_power_clamps(self):
        power = model.power_accumulate(None, [(1 << 33) + 5, 7])
        self.assertEqual(power, [model.POWER_MAX, 7])
        self.assertEqual(model.power_accumulate(power, [1, 3]), [model.POWER_MAX, 10])


class CaseTest(unittest.TestCase):
    directory = gen_cases.CASES_DIRECTORY

    def run_model(self, base):
        output = io.StringIO()
        with contextlib.redirect_stdout(output):
            code = model.main([base])
        return code, output.getvalue()

    def test_expect_files_match_model(self):
        for name in gen_cases.CASES:
            code, output = self.run_model(os.path.join(self.directory, name))
            self.assertEqual(code, 0, name + "\n" + output)

    def test_peaks_at_planted_delays(self):
        for name, case in gen_cases.CASES.items():
            base = os.path.join(self.directory, name)
            stimulus = model.parse_stimulus(model.read_words(base + ".stim.hex"))
            result = model.simulate(stimulus, case.discarded_occasions)
            self.assertTrue(gen_cases.peaks_match(case, result.reports), name)
            self.assertEqual(result.status, gen_cases.expected_status(case), name)
            self.assertEqual(result.groups, gen_cases.expected_groups(case), name)

    def test_backpressure_occasions_report_enough(self):
        case = gen_cases.CASES["backpressure"]
        reporting = gen_cases.planted(case)
        self.assertEqual(len(reporting), 2)
        self.assertGreaterEqual(case.minimum_reports, 3)
        self.assertTrue(all(len(occasion) >= 3 for occasion in reporting))

    def test_mismatch_fails(self):
        scratch = tempfile.mkdtemp()
        try:
            for suffix in (".stim.hex", ".expect.hex"):
                shutil.copy(os.path.join(self.directory, "short" + suffix), scratch)
            expect = os.path.join(scratch, "short.expect.hex")
            with open(expect) as handle:
                lines = handle.read().splitlines()
            lines[2] = "%08x" % (int(lines[2], 16) ^ 1)
            with open(expect, "w") as handle:
                handle.write("\n".join(lines) + "\n")
            code, output = self.run_model(os.path.join(scratch, "short"))
            self.assertEqual(code, 1)
            self.assertIn("MISMATCH", output)
        finally:
            shutil.rmtree(scratch)

    def test_generator_reproduces_files(self):
        scratch = tempfile.mkdtemp()
        try:
            gen_cases.generate(gen_cases.CASES["short"], scratch)
            for suffix in (".stim.hex", ".expect.hex"):
                with open(os.path.join(scratch, "short" + suffix)) as fresh, \
                        open(os.path.join(self.directory, "short" + suffix)) as committed:
                    self.assertEqual(fresh.read(), committed.read(), suffix)
        finally:
            shutil.rmtree(scratch)

    def case_stimulus(self, name):
        base = os.path.join(self.directory, name)
        return model.parse_stimulus(model.read_words(base + ".stim.hex"))

    def test_long_occasion(self):
        case = gen_cases.CASES["long"]
        stimulus = self.case_stimulus("long")
        registers = dict(stimulus.writes)
        self.assertGreaterEqual(registers[model.SCALE] & 0xF, 4)
        self.assertEqual((registers[model.WINDOW] >> 16) & 0x7F, 127)
        self.assertEqual(case.occasions[0].groups(), [3, 7])
        result = model.simulate(stimulus)
        self.assertEqual(result.groups, 1)
        self.assertGreaterEqual(len(result.reports), 4)

    def test_abandoned_occasion(self):
        stimulus = self.case_stimulus("abandon")
        self.assertEqual([slot.last for slot in stimulus.slots[:3]], [False, False, False])
        self.assertTrue(stimulus.slots[3].first)
        result = model.simulate(stimulus)
        self.assertEqual(result.abandoned, [0])
        self.assertEqual(result.halves, [1, 0])
        self.assertEqual((result.occasions, result.groups), (2, 1))
        self.assertEqual(len(result.powers), 2)

    def test_abandoned_before_first_dump(self):
        stimulus = self.case_stimulus("abandon")
        stimulus.slots[2].lane_starts = [model.SILENT] * model.PARTITIONS
        result = model.simulate(stimulus)
        self.assertEqual(result.abandoned, [None])
        self.assertEqual(result.halves, [0, 1])
        self.assertEqual(result.groups, 0)
        problems = gen_cases.check(gen_cases.CASES["abandon"], result, dict(stimulus.writes)[model.THRESHOLD])
        self.assertTrue(any("abandoned" in problem for problem in problems), problems)

    def test_slot_in_test_mode(self):
        stimulus = self.case_stimulus("short")
        stimulus.slots = stimulus.slots[:1]
        stimulus.slots[0].last = True
        stimulus.slots[0].test_mode = model.TEST_MODE_HIGH
        result = model.simulate(stimulus)
        self.assertEqual(result.status, 0xF)
        self.assertEqual((result.occasions, len(result.reports)), (1, 0))

    def test_lane_skew(self):
        stimulus = self.case_stimulus("long")
        leads = set()
        for slot in stimulus.slots:
            self.assertEqual(min(slot.lane_starts), 1)
            self.assertEqual(max(slot.lane_starts), model.LANE_WAIT)
            leads.add(max(slot.lane_starts) - slot.lane_starts[0])
        self.assertEqual(len(leads), len(stimulus.slots))

    def test_clamp_cases(self):
        for name, case in gen_cases.CASES.items():
            if case.clamps is None:
                continue
            events = gen_cases.clamp_survey(self.case_stimulus(name))
            self.assertEqual(events, set(case.clamps), name)
            result = model.simulate(self.case_stimulus(name))
            saturated = model.STATUS_SATURATED if case.clamps else 0
            self.assertEqual(result.status & model.STATUS_SATURATED, saturated, name)

    def test_arrival_edges(self):
        bins = [(0, 0)] * model.BINS
        gen_cases.arrival_edges(bins, gen_cases.CRAFT_ROOT)
        coefficients = model.zc_coefficients(gen_cases.CRAFT_ROOT)
        sums = [gen_cases.arrival_sums(x, c) for x, c in zip(bins, coefficients) if x != (0, 0)]
        self.assertEqual(sorted(total[0] for total in sums)[::3], [gen_cases.LOW_EDGE, gen_cases.HIGH_EDGE])
        self.assertEqual(sorted(total[1] for total in sums)[::3], [gen_cases.LOW_EDGE, gen_cases.HIGH_EDGE])
        self.assertFalse(model.arrival(bins, coefficients)[1])
        self.assertEqual(model.rnd(gen_cases.HIGH_EDGE + 1, 15), 32768)
        self.assertEqual(model.rnd(gen_cases.LOW_EDGE - 1, 15), -32769)

    def test_clamp_survey_sees_a_clamp(self):
        stimulus = self.case_stimulus("clamp_transform")
        block = [model.bitrev10(8 * gen_cases.CRAFT_BLOCK + offset) for offset in range(7)]
        for k in block:
            stimulus.slots[0].bins[0][k] = (0, 0)
        self.assertEqual(gen_cases.clamp_survey(stimulus), set())
        self.assertEqual(model.simulate(stimulus).status & model.STATUS_SATURATED, 0)

    def test_saturating_block(self):
        bins = [(0, 0)] * model.BINS
        gen_cases.craft_block(bins, gen_cases.CRAFT_ROOT)
        words, saturated = model.arrival(bins, model.zc_coefficients(gen_cases.CRAFT_ROOT))
        self.assertFalse(saturated)
        data = list(words)
        self.assertFalse(model.idft_stage(data, 0) or model.idft_stage(data, 1))
        self.assertTrue(model.idft_stage(data, 2))
        self.assertEqual(data[8 * gen_cases.CRAFT_BLOCK + 1][0], 32767)

    def test_size(self):
        total = sum(os.path.getsize(os.path.join(self.directory, name + suffix))
                    for name in gen_cases.CASES for suffix in (".stim.hex", ".expect.hex"))
        self.assertLess(total, 3 * 1024 * 1024)


if __name__ == "__main__":
    unittest.main()
