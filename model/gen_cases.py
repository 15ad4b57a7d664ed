"""Write the PRACH test cases of tests/cases from planted preambles and the reference model.

Usage: python3 model/gen_cases.py [NAME ...]
"""

import cmath
import functools
import math
import os
import random
import sys

import bluetail_model as model

CASES_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases")
COMMAND = "python3 model/gen_cases.py"
PEAK_GAIN = model.BINS / model.POINTS
CONTROL_ON = 0x000000F3
NOISE_MARGIN = 8
SIDELOBE_RATIO = 1000


class Path:
    def __init__(self, delay, amplitude):
        self.delay = delay                 # in delay bins, 839/1024 of a sample each
        self.amplitude = amplitude


class OccasionPlan:
    def __init__(self, root, repetitions, paths, drift_step, jump=0, jump_at=None,
                 silent=None, late=None, abandoned=False, dry=None, shift=0):
        self.root = root
        self.shift = shift                 # cyclic shift C_v, in samples
        self.repetitions = repetitions
        self.paths = paths                 # first path is the one the peak window follows
        self.drift_step = drift_step       # binary angle per repetition
        self.jump = jump
        self.jump_at = jump_at
        self.silent = silent or {}         # repetition: silent lanes
        self.late = late or {}             # repetition: {lane: start}
        self.abandoned = abandoned         # no frm_last, so the next frm_first abandons it
        self.dry = dry or {}               # repetition: {lane: first bin after the lane runs dry}

    def accepted(self):
        return [r for r in range(self.repetitions) if not self.silent.get(r)]

    def groups(self):
        count = len(self.accepted())
        if self.jump_at is None or count <= self.jump_at:
            return [count] if count else []
        return [self.jump_at, count - self.jump_at]


class Case:
    def __init__(self, name, seed, occasions, gaps, noise, latest_start=8, gain_range=(0.5, 1.0),
                 win_len=64, win_count=16, drift_limit=0x800, dump_shift=None, threshold=None,
                 discarded_occasions=(), saturating=False, minimum_reports=1, window_length=None,
                 gains=None, lead_sweep=None, crafted=None, clamps=None):
        self.name = name
        self.seed = seed
        self.occasions = occasions
        self.gaps = gaps
        self.noise = noise                 # standard deviation of I and Q, in LSB
        self.latest_start = latest_start
        self.gain_range = gain_range
        self.win_len = win_len
        self.win_count = win_count
        self.drift_limit = drift_limit
        self.dump_shift = dump_shift
        self.threshold = threshold
        # Occasions whose power half is still under search when they need it, because the
        # testbench holds rpt_ready low for this case; the model cannot see that from the stimulus.
        self.discarded_occasions = discarded_occasions
        self.saturating = saturating
        self.minimum_reports = minimum_reports
        self.window_length = window_length   # peak window length, else the main paths' spread
        self.gains = gains                   # per antenna (magnitude, degrees) of every path
        self.lead_sweep = lead_sweep         # first lead of lane 0 over the last lane, else random starts
        self.crafted = crafted or {}         # slot: lanes that carry the saturating butterfly block
        # Every clamp that the case may contain, as (step, partition, kind); None leaves them free.
        self.clamps = clamps


def slot_gaps(first, count, later=model.SLOT_CYCLES):
    return [first] + [later] * (count - 1)


# CASE LIST

CASES = {case.name: case for case in [
    Case("workload", 1001, [
        OccasionPlan(129, 4, [Path(140, 5000), Path(410, 3500), Path(777, 3000)], 2500),
        OccasionPlan(713, 1, [Path(529, 6000), Path(993, 4500)], 0, shift=322),
        OccasionPlan(864, 3, [Path(147, 5000), Path(300, 3000), Path(910, 3500)], -4000),
        OccasionPlan(401, 2, [Path(143, 5500), Path(530, 4000)], 1200),
    ], slot_gaps(200, 9) + [30000], noise=3000, latest_start=12),
    Case("late_lane", 1002, [
        OccasionPlan(300, 2, [Path(250, 6000), Path(745, 3000), Path(1010, 3000)], 3000,
                     late={0: {2: 50}}),
    ], slot_gaps(200, 2), noise=2000, win_len=100, win_count=11),
    Case("silent_first", 1003, [
        OccasionPlan(51, 3, [Path(333, 6000), Path(596, 3500)], -2000, silent={0: [1]}),
    ], slot_gaps(200, 3), noise=2000),
    Case("silent_last", 1004, [
        OccasionPlan(777, 3, [Path(90, 6000), Path(470, 4000)], 1000, silent={2: [3]}),
    ], slot_gaps(200, 3), noise=2000),
    Case("unsteady", 1005, [
        OccasionPlan(220, 9, [Path(520, 5000), Path(840, 3000)], 1500, jump=12000, jump_at=8),
    ], slot_gaps(200, 9), noise=2500, drift_limit=0xC00),
    Case("stalled_search", 1013, [
        OccasionPlan(160, 1, [Path(160, 6000), Path(700, 4000)], 0),
        OccasionPlan(185, 1, [Path(100, 6000), Path(150, 5000), Path(193, 5000)], 0),
    ], slot_gaps(200, 2), noise=1500),
    Case("saturate", 1006, [
        OccasionPlan(5, 8, [Path(180, 27000), Path(600, 3000)], 700),
    ], slot_gaps(200, 8), noise=300, gain_range=(0.97, 1.0), win_len=128, win_count=10,
        dump_shift=0, threshold=0x20000000, saturating=True),
    Case("backpressure", 1007, [
        OccasionPlan(34, 1, [Path(100, 6000), Path(300, 4500), Path(550, 4500), Path(850, 4000)], 0),
        OccasionPlan(90, 1, [Path(104, 6000), Path(230, 4500), Path(680, 4500), Path(980, 4000)], 0),
        OccasionPlan(600, 1, [Path(110, 6000), Path(420, 4500), Path(750, 4500)], 0),
    ], slot_gaps(200, 3), noise=1500, discarded_occasions=(3,), minimum_reports=3),
    Case("steady", 1014, [
        OccasionPlan(345, 3, [Path(741, 9800), Path(151, 6500), Path(383, 6500), Path(889, 6000)], 900,
                     jump=14000, jump_at=2),
        OccasionPlan(77, 1, [Path(745, 9000), Path(247, 8000), Path(561, 8000)], 0),
        OccasionPlan(560, 10, [Path(737, 3500), Path(203, 2500), Path(471, 2500), Path(613, 2500)], 1300,
                     late={1: {0: 30, 1: 56, 2: 56, 3: 56}, 2: {0: 29, 1: 56, 2: 56, 3: 56},
                           4: {0: 28, 1: 56, 2: 56, 3: 56}, 8: {0: 27, 1: 56, 2: 56, 3: 56}},
                     dry={3: {0: 400}, 4: {1: 400}, 5: {2: 400}, 6: {3: 400}}),
    ], slot_gaps(200, 14), noise=2000, win_len=45, win_count=22, drift_limit=0x300),
    Case("short", 1008, [
        OccasionPlan(129, 2, [Path(260, 6000), Path(700, 4000)], 1800),
    ], slot_gaps(200, 2), noise=2000),
    Case("arrival_edge", 1014, [
        OccasionPlan(274, 1, [Path(430, 9000), Path(820, 6000)], 0),
    ], slot_gaps(200, 1), noise=1500, crafted={0: [(lane, "arrival edges") for lane in range(4)]}, clamps=[]),
    Case("clamp_arrival_real", 1015, [
        OccasionPlan(274, 1, [Path(150, 9000), Path(700, 6000)], 0),
    ], slot_gaps(200, 1), noise=1500, crafted={0: [(2, "arrival clamps", 0)]}, saturating=True,
        clamps=[("arrival", 2, "I high"), ("arrival", 2, "I low")]),
    Case("clamp_arrival_imag", 1016, [
        OccasionPlan(274, 1, [Path(520, 9000), Path(90, 6000)], 0),
    ], slot_gaps(200, 1), noise=1500, crafted={0: [(1, "arrival clamps", 1)]}, saturating=True,
        clamps=[("arrival", 1, "Q high"), ("arrival", 1, "Q low")]),
    Case("clamp_sum_imag", 1017, [
        OccasionPlan(274, 1, [Path(609, 12000), Path(200, 7000)], 0),
    ], slot_gaps(200, 1), noise=300, crafted={0: [(2, "butterfly", "sum Q", 1)]}, saturating=True,
        clamps=[("butterfly", 2, "sum Q")]),
    Case("clamp_difference_real", 1018, [
        OccasionPlan(274, 1, [Path(333, 12000), Path(900, 7000)], 0),
    ], slot_gaps(200, 1), noise=300, crafted={0: [(1, "butterfly", "difference I", -1)]}, saturating=True,
        clamps=[("butterfly", 1, "difference I")]),
    Case("clamp_difference_imag", 1019, [
        OccasionPlan(274, 1, [Path(741, 12000), Path(40, 7000)], 0),
    ], slot_gaps(200, 1), noise=300, crafted={0: [(3, "butterfly", "difference Q", 1)]}, saturating=True,
        clamps=[("butterfly", 3, "difference Q")]),
    Case("clamp_butterfly_signs", 1020, [
        OccasionPlan(274, 1, [Path(481, 12000), Path(229, 7000)], 0),
    ], slot_gaps(200, 1), noise=300, saturating=True,
        crafted={0: [(0, "butterfly", "sum I", -1), (0, "butterfly", "sum I", 1, 122),
                     (1, "butterfly", "sum Q", -1), (2, "butterfly", "difference I", 1),
                     (3, "butterfly", "difference Q", -1)]},
        clamps=[("butterfly", 0, "sum I"), ("butterfly", 1, "sum Q"), ("butterfly", 2, "difference I"),
                ("butterfly", 3, "difference Q")]),
    Case("clamp_dump_real", 1021, [
        OccasionPlan(421, 2, [Path(300, 29000)], 0),
    ], slot_gaps(200, 2), noise=200, dump_shift=0, saturating=True,
        gains=[[(0.25, 20)], [(0.25, 150)], [(0.25, 260)], [(1.0, 0)]],
        clamps=[("dump", 3, "I high")]),
    Case("clamp_dump_low", 1022, [
        OccasionPlan(421, 2, [Path(560, 29000)], 0),
    ], slot_gaps(200, 2), noise=200, dump_shift=0, saturating=True,
        gains=[[(0.25, 20)], [(1.0, 180)], [(1.0, 270)], [(0.25, 100)]],
        clamps=[("dump", 1, "I low"), ("dump", 2, "Q low")]),
    Case("long", 1009, [
        OccasionPlan(274, 10, [Path(470, 9000), Path(160, 5000), Path(800, 4500)], 900, jump=14000, jump_at=3),
        OccasionPlan(96, 2, [Path(466, 8000), Path(700, 5000)], -600),
    ], slot_gaps(200, 12), noise=2000, window_length=128, dump_shift=6, lead_sweep=14,
        crafted={5: [0, 1, 2, 3]}, saturating=True,
        clamps=[("butterfly", partition, "sum I") for partition in range(4)]),
    Case("clamp_dump", 1010, [
        OccasionPlan(421, 3, [Path(300, 29000)], 0),
    ], slot_gaps(200, 3), noise=200, dump_shift=0, saturating=True,
        gains=[[(1.0, 90)], [(0.25, 20)], [(0.25, 150)], [(0.25, 260)]],
        clamps=[("dump", 0, "Q from 2^16 to 3 * 2^15 - 1")]),
    Case("clamp_transform", 1011, [
        OccasionPlan(274, 1, [Path(610, 12000), Path(200, 7000)], 0),
    ], slot_gaps(200, 1), noise=300, crafted={0: [0]}, saturating=True,
        clamps=[("butterfly", 0, "sum I")]),
    Case("abandon", 1012, [
        OccasionPlan(612, 3, [Path(350, 6000), Path(90, 4000)], 1000, jump=14000, jump_at=2, abandoned=True),
        OccasionPlan(77, 2, [Path(354, 6000), Path(680, 4500)], -1500),
        OccasionPlan(333, 1, [Path(346, 6000), Path(940, 4500), Path(150, 4000)], 0),
    ], slot_gaps(200, 6), noise=2000),
]}


# STIMULUS

@functools.lru_cache(maxsize=None)
def preamble_spectrum(root, shift):
    """Subcarriers of a preamble, the 839-point DFT of the root sequence cyclically shifted by shift."""
    u = root % model.BINS
    sequence = [cmath.exp(-1j * math.pi * u * n * (n + 1) / model.BINS) for n in range(model.BINS)]
    shifted = [sequence[(n + shift) % model.BINS] for n in range(model.BINS)]
    turns = [cmath.exp(-2j * math.pi * index / model.BINS) for index in range(model.BINS)]
    scale = 1 / math.sqrt(model.BINS)
    return tuple(scale * sum(value * turns[n * k % model.BINS] for n, value in enumerate(shifted))
                 for k in range(model.BINS))


def delay_ramp(delay):
    """Phase ramp over the subcarriers of a delay given in delay bins."""
    samples = delay * model.BINS / model.POINTS
    return [cmath.exp(-2j * math.pi * k * samples / model.BINS) for k in range(model.BINS)]


# A path's peak lies at 1024 * ((d - C_v) mod 839) / 839 for a delay of d
# samples. The peak must fall this close to a whole bin, so that the report
# gives that bin and no neighbour.
PEAK_OFFSET = 0.05


def peak_bin(plan, path):
    samples = path.delay * model.BINS / model.POINTS
    position = model.POINTS * ((samples - plan.shift) % model.BINS) / model.BINS
    if abs(position - round(position)) > PEAK_OFFSET:
        raise ValueError("root %d: the path at delay %d peaks at %.3f, between two bins"
                         % (plan.root, path.delay, position))
    return round(position) % model.POINTS


def quantize(value):
    return max(-32768, min(32767, int(round(value))))


# Fixed gains give the phase of a path after the arrival. The root's DFT
# carries a constant phase of its own, that of its bin 0, which is taken off
# here so that a crafted dump clamp keeps its part and direction.
def antenna_gains(case, plan, rng):
    if case.gains is not None:
        first = preamble_spectrum(plan.root, plan.shift)[0]
        turn = abs(first) / first
        return [[turn * cmath.rect(magnitude, math.radians(degrees)) for magnitude, degrees in antenna]
                for antenna in case.gains]
    low, high = case.gain_range
    return [[cmath.rect(rng.uniform(low, high), rng.uniform(0, 2 * math.pi)) for _ in plan.paths]
            for _ in range(model.PARTITIONS)]


def repetition_phase(plan, repetition, offset):
    angle = repetition * plan.drift_step
    if plan.jump_at is not None and repetition >= plan.jump_at:
        angle += plan.jump
    return offset + 2 * math.pi * angle / 65536


def repetition_bins(case, plan, gains, phase, rng):
    spectrum = preamble_spectrum(plan.root, plan.shift)
    steering = [delay_ramp(path.delay) for path in plan.paths]
    doppler = cmath.exp(1j * phase)
    lanes = []
    for antenna in range(model.PARTITIONS):
        weights = [path.amplitude * gain * doppler for path, gain in zip(plan.paths, gains[antenna])]
        bins = []
        for k in range(model.BINS):
            value = spectrum[k] * sum(weight * tone[k] for weight, tone in zip(weights, steering))
            value += complex(rng.gauss(0, case.noise), rng.gauss(0, case.noise))
            bins.append((quantize(value.real), quantize(value.imag)))
        lanes.append(bins)
    return lanes


def lane_starts(case, plan, repetition, slot_number, rng):
    if case.lead_sweep is not None:
        starts = swept_starts(case, slot_number, rng)
    else:
        starts = rng.sample(range(1, case.latest_start + 1), model.PARTITIONS)
    for lane, start in plan.late.get(repetition, {}).items():
        starts[lane] = start
    for lane in plan.silent.get(repetition, []):
        starts[lane] = model.SILENT
    return starts


def build_slots(case, rng):
    slots = []
    gains_by_occasion = []
    gaps = iter(case.gaps)
    for plan in case.occasions:
        gains = antenna_gains(case, plan, rng)
        gains_by_occasion.append(gains)
        offset = rng.uniform(0, 2 * math.pi)
        if case.gains is not None:
            offset = 0.0
        for repetition in range(plan.repetitions):
            bins = repetition_bins(case, plan, gains, repetition_phase(plan, repetition, offset), rng)
            for entry in case.crafted.get(len(slots), []):
                craft_lane(bins, entry, plan.root)
            for lane, first_bin in plan.dry.get(repetition, {}).items():
                bins[lane][first_bin:] = [(0, 0)] * (model.BINS - first_bin)
            starts = lane_starts(case, plan, repetition, len(slots), rng)
            last = repetition == plan.repetitions - 1 and not plan.abandoned
            slots.append(model.Slot(next(gaps), repetition == 0, last, plan.root, starts, bins))
    return slots, gains_by_occasion


# LANE SKEW

# Lane 0 leads the last lane by a different amount in every slot, while one lane
# starts at the first cycle and one at the last that the lane window allows.
LEAD_STRIDE = 29


def lane_lead(case, slot_number):
    return (case.lead_sweep + LEAD_STRIDE * slot_number) % model.LANE_WAIT


def swept_starts(case, slot_number, rng):
    starts = [0] * model.PARTITIONS
    starts[0] = model.LANE_WAIT - lane_lead(case, slot_number)
    others = [1 + (slot_number + step) % 3 for step in range(3)]
    starts[others[0]] = model.LANE_WAIT
    starts[others[1]] = 1
    starts[others[2]] = rng.randint(1, model.LANE_WAIT)
    return starts


# SATURATING BUTTERFLY

# With root 274, butterfly 1 of stage 2 in the block at transform words 384 to 391
# sums to more than full scale in I when the block's seven bins lie at the edge of
# what the arrival can give without a clamp. Each bin is pushed along the direction
# that the first three stages turn onto that sum.
CRAFT_ROOT = 274
CRAFT_BLOCK = 48
CRAFT_DIRECTIONS = (1, -1, -1j, 1j, cmath.exp(-0.25j * math.pi), -cmath.exp(-0.25j * math.pi),
                    cmath.exp(-0.75j * math.pi))


def arrival_product(x, coefficient):
    return (model.rnd(x[0] * coefficient[0] + x[1] * coefficient[1], 15),
            model.rnd(x[1] * coefficient[0] - x[0] * coefficient[1], 15))


def fits16(pair):
    return all(-32768 <= value <= 32767 for value in pair)


def edge_bin(coefficient, direction):
    """The bin whose arrival product reaches furthest along direction without a clamp."""
    rotation = complex(*coefficient)
    best_reach, best_radius, best_unit = None, 0.0, None
    for step in range(-700, 701):
        angle = cmath.phase(direction) + step * math.pi / 1800
        unit = cmath.exp(1j * angle)
        bin_unit = unit * rotation / 32768
        parts = [abs(unit.real), abs(unit.imag), abs(bin_unit.real), abs(bin_unit.imag)]
        radius = min(32767 / part for part in parts if part > 1e-12)
        reach = radius * math.cos(angle - cmath.phase(direction))
        if best_reach is None or reach > best_reach:
            best_reach, best_radius, best_unit = reach, radius, unit
    best = None
    for shrink in range(40):
        target = (best_radius - shrink) * best_unit * rotation / abs(rotation) ** 2 * 32768
        for step_i in range(-2, 3):
            for step_q in range(-2, 3):
                x = (int(round(target.real)) + step_i, int(round(target.imag)) + step_q)
                product = arrival_product(x, coefficient)
                if not fits16(x) or not fits16(product):
                    continue
                reach = (complex(*product) * direction.conjugate()).real
                if best is None or reach > best[0]:
                    best = (reach, x)
        if best is not None:
            return best[1]
    raise ValueError("no bin fits along the direction")


def craft_block(bins, root):
    if root != CRAFT_ROOT:
        raise ValueError("the saturating block is worked out for root %d" % CRAFT_ROOT)
    coefficients = model.zc_coefficients(root)
    for offset, direction in enumerate(CRAFT_DIRECTIONS):
        k = model.bitrev10(8 * CRAFT_BLOCK + offset)
        bins[k] = edge_bin(coefficients[k], complex(direction))


# SATURATING BUTTERFLY OF ANY KIND

# Butterfly 1 of stage 2 in block 48 (or 122) clamps in any part of the sum or the
# difference, in either direction. Each bin is pushed along the direction that the
# first three stages turn onto the chosen output. That word reaches only the delays
# that share its position mod 8 (1 for the sum, 5 for the difference), so a case's
# main path lies on such a delay for the clamped value to show in a report.
BUTTERFLY_KINDS = {"sum I": (False, 0), "sum Q": (False, 1), "difference I": (True, 0), "difference Q": (True, 1)}
CRAFT_BUTTERFLY = 1


def block_gains(difference):
    """Gain from every word of a block of eight to the output of butterfly 1 in stage 2."""
    gains = []
    for word in range(8):
        data = [0j] * 8
        data[word] = 1
        for stage in range(3):
            half = 1 << stage
            result = list(data)
            for i in range(4):
                j = i % half
                a = ((i >> stage) << (stage + 1)) + j
                turned = data[a + half] * cmath.exp(1j * math.pi * j / half)
                result[a] = (data[a] + turned) / 2
                result[a + half] = (data[a] - turned) / 2
            data = result
        gains.append(data[CRAFT_BUTTERFLY + 4 if difference else CRAFT_BUTTERFLY])
    return gains


def butterfly_clamp(bins, root, kind, sign, block=CRAFT_BLOCK):
    if root != CRAFT_ROOT:
        raise ValueError("the saturating block is worked out for root %d" % CRAFT_ROOT)
    difference, part = BUTTERFLY_KINDS[kind]
    target = sign * (1j if part else 1)
    coefficients = model.zc_coefficients(root)
    for word, gain in enumerate(block_gains(difference)):
        k = model.bitrev10(8 * block + word)
        if k < model.BINS:
            bins[k] = edge_bin(coefficients[k], target * gain.conjugate() / abs(gain))


# ARRIVAL AT FULL SCALE

# Sums of the arrival product ahead of its rounding: at an edge the product is
# one LSB short of a clamp, past an edge it clamps by one LSB.
HIGH_EDGE = (1 << 30) - (1 << 14) - 1
LOW_EDGE = -(1 << 30) - (1 << 14)
ARRIVAL_FIRST_BIN = 20


def arrival_sums(x, coefficient):
    return x[0] * coefficient[0] + x[1] * coefficient[1], x[1] * coefficient[0] - x[0] * coefficient[1]


def extended_gcd(a, b):
    if b == 0:
        return abs(a), (1 if a >= 0 else -1), 0
    divisor, x, y = extended_gcd(b, a % b)
    return divisor, y, x - (a // b) * y


def exact_bins(coefficient, part, total):
    """Bins whose arrival sum in part (0 for I, 1 for Q) is exactly total, the other sum near zero."""
    ci, cq = coefficient
    a, b = (ci, cq) if part == 0 else (-cq, ci)
    divisor, u, v = extended_gcd(a, b)
    if total % divisor:
        return []
    start = (u * total // divisor, v * total // divisor)
    step = (b // divisor, -a // divisor)
    other = arrival_sums(start, coefficient)[1 - part]
    change = arrival_sums((start[0] + step[0], start[1] + step[1]), coefficient)[1 - part] - other
    middle = -other // change
    found = []
    for t in range(middle - 2, middle + 3):
        x = (start[0] + t * step[0], start[1] + t * step[1])
        if fits16(x) and fits16([model.rnd(arrival_sums(x, coefficient)[1 - part], 15)]):
            found.append(x)
    return found


def outward_bit(x, coefficient, part, high):
    """Bit 3 of the second partial product, as the multiplier adds it, points outward."""
    term = x[1] * coefficient[1] if part == 0 else ~(x[0] * coefficient[1])
    return ((term >> 3) & 1) == (0 if high else 1)


def place_arrival_bins(bins, root, targets, edge):
    coefficients = model.zc_coefficients(root)
    used = set()
    for part, high, total in targets:
        for k in range(ARRIVAL_FIRST_BIN, model.BINS):
            if k in used:
                continue
            choices = [x for x in exact_bins(coefficients[k], part, total)
                       if not edge or outward_bit(x, coefficients[k], part, high)]
            if choices:
                bins[k] = choices[0]
                used.add(k)
                break
        else:
            raise ValueError("no bin reaches %d in part %d" % (total, part))


def arrival_edges(bins, root):
    """Four bins, each one LSB short of an arrival clamp in I or Q, high or low."""
    targets = [(part, high, HIGH_EDGE if high else LOW_EDGE) for part in (0, 1) for high in (True, False)]
    place_arrival_bins(bins, root, targets, edge=True)


def arrival_clamps(bins, root, part):
    """Two bins that clamp by one LSB in one part, high and low."""
    targets = [(part, True, HIGH_EDGE + 1), (part, False, LOW_EDGE - 1)]
    place_arrival_bins(bins, root, targets, edge=False)


# A crafted entry is a lane, which takes the block that clamps in sum I, or
# (lane, name, arguments) for one of these.
CRAFTS = {"butterfly": butterfly_clamp, "arrival clamps": arrival_clamps, "arrival edges": arrival_edges}


def craft_lane(bins, entry, root):
    if isinstance(entry, int):
        craft_block(bins[entry], root)
    else:
        lane, name, *arguments = entry
        CRAFTS[name](bins[lane], root, *arguments)


# REGISTER CHOICE

def window_register(case):
    mains = [peak_bin(plan, plan.paths[0]) for plan in case.occasions]
    start = min(mains) - 6
    length = max(mains) - min(mains) + 13
    if case.window_length is not None:
        start = min(mains) - (case.window_length - (max(mains) - min(mains))) // 2
        length = max(length, case.window_length)
    if length > 128:
        raise ValueError("%s: the main paths do not fit one peak window" % case.name)
    return (start % model.POINTS) | ((length - 1) << 16)


def peak_levels(case, plan, gains, ds):
    """Expected strongest component, weakest and strongest peak power, and mean noise power."""
    strongest_component = 0
    path_powers = [0.0] * len(plan.paths)
    profile_noise = case.noise ** 2 * model.BINS / model.POINTS ** 2
    noise = 0.0
    for length in plan.groups():
        for antenna in range(model.PARTITIONS):
            for index, path in enumerate(plan.paths):
                peak = length * path.amplitude * abs(gains[antenna][index]) * PEAK_GAIN / 2 ** ds
                strongest_component = max(strongest_component, peak)
                path_powers[index] += peak ** 2
            noise += 2 * length * profile_noise / 4 ** ds
    return strongest_component, min(path_powers), max(path_powers), noise


def dump_shift(case, gains_by_occasion):
    if case.dump_shift is not None:
        return case.dump_shift
    for ds in range(16):
        fits = True
        for plan, gains in zip(case.occasions, gains_by_occasion):
            component, _, strongest, _ = peak_levels(case, plan, gains, ds)
            fits &= component <= 16384 and strongest <= 2 ** 31
        if fits:
            return ds
    raise ValueError("%s: no dump shift fits" % case.name)


def threshold(case, gains_by_occasion, ds):
    if case.threshold is not None:
        return case.threshold
    lower = 0.0
    upper = float(2 ** 32)
    for plan, gains in zip(case.occasions, gains_by_occasion):
        if not plan.groups():
            continue
        _, weakest, strongest, noise = peak_levels(case, plan, gains, ds)
        lower = max(lower, NOISE_MARGIN * noise, strongest / SIDELOBE_RATIO)
        upper = min(upper, weakest / 4)
    if lower >= upper:
        raise ValueError("%s: no threshold separates the weakest path from noise" % case.name)
    return int(math.sqrt(lower * upper))


def registers(case, gains_by_occasion):
    ds = dump_shift(case, gains_by_occasion)
    shift_window = (case.win_len - 1) | ((case.win_count - 1) << 16)
    return [
        (model.WINDOW, window_register(case)),
        (model.SCALE, ds),
        (model.DRIFT, case.drift_limit),
        (model.THRESHOLD, threshold(case, gains_by_occasion, ds)),
        (model.SHIFT_WINDOW, shift_window),
        (model.CTRL, CONTROL_ON),
    ]


# EXPECTED OUTCOME

def planted(case):
    """Window and bin of every planted path, per occasion that reports."""
    occasions = []
    for number, plan in enumerate(case.occasions, start=1):
        if number in case.discarded_occasions or plan.abandoned or not plan.groups():
            continue
        peaks = [peak_bin(plan, path) for path in plan.paths]
        occasions.append(sorted((peak // case.win_len, peak) for peak in peaks))
    return occasions


def expected_status(case):
    status = 0
    for plan in case.occasions:
        for lanes in plan.silent.values():
            for lane in lanes:
                status |= 1 << lane
    if case.discarded_occasions:
        status |= model.STATUS_DISCARD
    if case.saturating:
        status |= model.STATUS_SATURATED
    return status


def expected_groups(case):
    return sum(len(plan.groups()) - 1 for plan in case.occasions if plan.groups())


def peaks_match(case, reports):
    expected = [peak for occasion in planted(case) for peak in occasion]
    if len(reports) != len(expected):
        return False
    tolerance = 3 if case.saturating else 0
    for (window, peak_bin, _), (planted_window, planted_bin) in zip(reports, expected):
        if window != planted_window or abs(peak_bin - planted_bin) > tolerance:
            return False
    return True


def window_peaks(case, power):
    peaks = []
    for window in range(case.win_count):
        first = window * case.win_len
        if first < model.POINTS:
            peaks.append(max(power[first:min(first + case.win_len, model.POINTS)]))
    return peaks


def margins_hold(case, result, threshold_value):
    for power, occasion in zip(result.powers, planted(case)):
        windows = {window for window, _ in occasion}
        for window, peak in enumerate(window_peaks(case, power)):
            if window in windows and peak < 2 * threshold_value:
                return False
            if window not in windows and peak > threshold_value // 2:
                return False
    return True


# CLAMP SURVEY

def scaled_clamps(coherent_sum, shift):
    """Clamp kinds of the 16-bit selection of a sum by part and direction, Q from 2^16 to 3 * 2^15 - 1 apart."""
    kinds = set()
    for real, imag in coherent_sum:
        real_scaled = model.rnd(real, shift)
        imag_scaled = model.rnd(imag, shift)
        if real_scaled != model.sat(real_scaled, 16):
            kinds.add("I high" if real_scaled > 0 else "I low")
        if imag_scaled != model.sat(imag_scaled, 16):
            if 65536 <= imag_scaled <= 98303:
                kinds.add("Q from 2^16 to 3 * 2^15 - 1")
            else:
                kinds.add("Q high" if imag_scaled > 0 else "Q low")
    return kinds


def clamp_survey(stimulus, discarded_occasions=()):
    """Every clamp of a case as (step, partition, kind), taken from the model's own steps."""
    events = set()
    calls = {"arrival": -1, "correlation": -1, "add": -1, "dump": -1}
    original = {name: getattr(model, name) for name in ("arrival", "butterfly", "correlate", "accumulate_add",
                                                         "dump_power")}

    def partition_of(step):
        calls[step] += 1
        return calls[step] % model.PARTITIONS

    def arrival(bins, coefficients):
        partition = partition_of("arrival")
        for x, coefficient in zip(bins, coefficients):
            for part, total in zip("IQ", arrival_sums(x, coefficient)):
                value = model.rnd(total, 15)
                if value != model.sat(value, 16):
                    events.add(("arrival", partition, part + (" high" if value > 0 else " low")))
        return original["arrival"](bins, coefficients)

    def butterfly(a, b, w):
        ti = model.rnd(b[0] * w[0] - b[1] * w[1], 15)
        tq = model.rnd(b[0] * w[1] + b[1] * w[0], 15)
        sums = (model.rnd(a[0] + ti, 1), model.rnd(a[1] + tq, 1), model.rnd(a[0] - ti, 1), model.rnd(a[1] - tq, 1))
        for kind, value in zip(("sum I", "sum Q", "difference I", "difference Q"), sums):
            if value != model.sat(value, 16):
                events.add(("butterfly", calls["arrival"] % model.PARTITIONS, kind))
        return original["butterfly"](a, b, w)

    def correlate(coherent_sum, profile, w_start, w_len, cs):
        partition = partition_of("correlation")
        window = [coherent_sum[(w_start + offset) % model.POINTS] for offset in range(w_len)]
        for kind in scaled_clamps(window, cs):
            events.add(("correlation", partition, kind))
        return original["correlate"](coherent_sum, profile, w_start, w_len, cs)

    def accumulate_add(coherent_sum, profile, rotation):
        partition = partition_of("add")
        result, saturated = original["accumulate_add"](coherent_sum, profile, rotation)
        if saturated:
            events.add(("add", partition, "I or Q"))
        return result, saturated

    def dump_power(coherent_sum, ds):
        partition = partition_of("dump")
        for kind in scaled_clamps(coherent_sum, ds):
            events.add(("dump", partition, kind))
        return original["dump_power"](coherent_sum, ds)

    replacements = {"arrival": arrival, "butterfly": butterfly, "correlate": correlate,
                    "accumulate_add": accumulate_add, "dump_power": dump_power}
    try:
        for name, function in replacements.items():
            setattr(model, name, function)
        model.simulate(stimulus, discarded_occasions)
    finally:
        for name, function in original.items():
            setattr(model, name, function)
    return events


def check(case, result, threshold_value, stimulus=None):
    problems = []
    if case.clamps is not None and stimulus is not None:
        events = clamp_survey(stimulus, case.discarded_occasions)
        if events != set(case.clamps):
            problems.append("clamps %s, planned %s" % (sorted(events), sorted(case.clamps)))
    if not margins_hold(case, result, threshold_value):
        problems.append("a window peak lies within a factor of 2 of the threshold")
    if not peaks_match(case, result.reports):
        problems.append("reports %s, planted %s"
                        % ([report[:2] for report in result.reports], planted(case)))
    if result.status != expected_status(case):
        problems.append("status %02x, planned %02x" % (result.status, expected_status(case)))
    if result.groups != expected_groups(case):
        problems.append("groups %d, planned %d" % (result.groups, expected_groups(case)))
    closed = len([plan for plan in case.occasions if not plan.abandoned])
    if result.occasions != closed:
        problems.append("occasions %d, planned %d" % (result.occasions, closed))
    abandoned = [plan for plan in case.occasions if plan.abandoned]
    if len(result.abandoned) != len(abandoned) or None in result.abandoned:
        problems.append("abandoned occasions held halves %s, planned %d each with a half"
                        % (result.abandoned, len(abandoned)))
    if min(len(peaks) for peaks in planted(case)) < case.minimum_reports:
        problems.append("an occasion gives fewer than %d reports" % case.minimum_reports)
    return problems


# FILES

def write_stimulus(path, case, stimulus):
    words = model.stimulus_words(stimulus)
    lines = ["// Generated by %s %s, do not edit." % (COMMAND, case.name)]
    lines += ["%08x" % word for word in words[:2]]
    lines.append("// register writes")
    lines += ["%08x" % word for word in words[2:2 + 2 * len(stimulus.writes)]]
    position = 2 + 2 * len(stimulus.writes)
    number = 0
    for occasion, plan in enumerate(case.occasions, start=1):
        for repetition in range(1, plan.repetitions + 1):
            number += 1
            lines.append("// slot %d, occasion %d repetition %d" % (number, occasion, repetition))
            lines += ["%08x" % word for word in words[position:position + model.SLOT_WORDS]]
            position += model.SLOT_WORDS
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_expect(path, case, result):
    words = model.expect_words(result)
    count = 1 + 2 * len(result.reports)
    lines = ["// Generated by %s %s, do not edit." % (COMMAND, case.name)]
    lines += ["%08x" % word for word in words[:count]]
    lines.append("// STATUS, OCCASIONS, GROUPS and ANGLE at the end of the case")
    lines.append("// BUSY and SEARCHING read 0 once a case has ended.")
    lines += ["%08x" % word for word in words[count:]]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def generate(case, directory=CASES_DIRECTORY):
    rng = random.Random(case.seed)
    slots, gains_by_occasion = build_slots(case, rng)
    stimulus = model.Stimulus(registers(case, gains_by_occasion), slots)
    result = model.simulate(stimulus, case.discarded_occasions)
    problems = check(case, result, dict(stimulus.writes)[model.THRESHOLD], stimulus)
    if problems:
        raise ValueError("%s: %s" % (case.name, "; ".join(problems)))
    os.makedirs(directory, exist_ok=True)
    write_stimulus(os.path.join(directory, case.name + ".stim.hex"), case, stimulus)
    write_expect(os.path.join(directory, case.name + ".expect.hex"), case, result)
    return stimulus, result


def main(names):
    for name in names or list(CASES):
        stimulus, result = generate(CASES[name])
        print("%-13s slots %2d occasions %d reports %2d status %02x groups %d"
              % (name, len(stimulus.slots), result.occasions, len(result.reports), result.status,
                 result.groups))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
