"""Bit-exact reference model of Bluetail-PRACH.

Usage: python3 model/bluetail_model.py tests/cases/NAME [--trace]
"""

import functools
import os
import sys

BINS = 839
POINTS = 1024
STAGES = 10
BUTTERFLIES = 512
PARTITIONS = 4
ROOT_STEP = 5119151
HALF = 420  # inverse of 2 modulo 839
GAIN_START = 19898
ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)
GROUP_MAX = 255
POWER_MAX = (1 << 32) - 1
SLOT_CYCLES = 14400
LANE_WAIT = 64
SILENT = 0xFF
SLOT_WORDS = 3 + PARTITIONS * BINS

# REGISTERS
ID = 0x000
CTRL = 0x004
STATUS = 0x008
WINDOW = 0x00C
SCALE = 0x010
DRIFT = 0x014
THRESHOLD = 0x018
SHIFT_WINDOW = 0x01C
REP_CYCLES = 0x020
OCCASIONS = 0x024
GROUPS = 0x028
ANGLE = 0x02C

RESET_VALUES = {
    ID: 0x42505201,
    CTRL: 0x00000000,
    STATUS: 0x00000000,
    WINDOW: 0x003F0000,
    SCALE: 0x00000000,
    DRIFT: 0x00000800,
    THRESHOLD: 0x00010000,
    SHIFT_WINDOW: 0x000F003F,
    REP_CYCLES: 0x00000000,
    OCCASIONS: 0x00000000,
    GROUPS: 0x00000000,
    ANGLE: 0x00000000,
}
WRITABLE = {CTRL: 0x000000F3, WINDOW: 0x007F03FF, SCALE: 0x0000000F, DRIFT: 0x0000FFFF,
            THRESHOLD: 0xFFFFFFFF, SHIFT_WINDOW: 0x003F03FF}

STATUS_OVERRUN = 1 << 4
STATUS_DISCARD = 1 << 5
STATUS_SATURATED = 1 << 6
STATUS_UNDERRUN = 1 << 7

# test_mode during a slot, which changes only in a core reset
TEST_MODE_LOW = 0
TEST_MODE_HIGH = 1

FORM_ADD = 0
FORM_RESTART = 1
FORM_START = 2
FORM_NAMES = {FORM_ADD: "add", FORM_RESTART: "restart", FORM_START: "start"}


# ARITHMETIC

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def clamp15(value):
    return min(max(value, -32767), 32767)


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def signed16(value):
    return wrap(value, 16)


def bitrev10(index):
    result = 0
    for bit in range(10):
        result = (result << 1) | ((index >> bit) & 1)
    return result


def clog2(value):
    return max(value - 1, 0).bit_length()


def hex_signed(value, bits):
    digits = (bits + 3) // 4
    return format(value & ((1 << bits) - 1), "0%dx" % digits)


def pack16(pair):
    return ((pair[0] & 0xFFFF) << 16) | (pair[1] & 0xFFFF)


def unpack16(word):
    return signed16(word >> 16), signed16(word)


def pack32(pair):
    return ((pair[0] & 0xFFFFFFFF) << 32) | (pair[1] & 0xFFFFFFFF)


# COEFFICIENTS

@functools.lru_cache(maxsize=None)
def cordic_rotate(angle):
    angle &= 0xFFFF
    starts = ((GAIN_START, 0), (0, GAIN_START), (-GAIN_START, 0), (0, -GAIN_START))
    x, y = starts[angle >> 14]
    z = angle & 0x3FFF
    for i, step in enumerate(ATAN):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        x = wrap(x, 18)
        y = wrap(y, 18)
        z = wrap(z, 17)
    return clamp15(x), clamp15(y)


def root_inverse(root):
    u = root % BINS
    return pow(u, BINS - 2, BINS) if u else 0


# Bin k of the root's 839-point DFT is exp(+j*2*pi*m/839) up to one constant
# phase, with m = (k*k/u + k)/2 mod 839. Root 0 has no inverse and takes 0.
def zc_angles(root):
    inverse = root_inverse(root)
    m = 0
    d = HALF * (inverse + 1) % BINS
    angles = []
    for _ in range(BINS):
        angles.append((m * ROOT_STEP + 32768) >> 16)
        m = (m + d) % BINS
        d = (d + inverse) % BINS
    return angles


@functools.lru_cache(maxsize=None)
def zc_coefficients(root):
    return tuple(cordic_rotate(angle) for angle in zc_angles(root))


def twiddle_angle(stage, i):
    return (i % (1 << stage)) << (15 - stage)


def twiddle(stage, i):
    return cordic_rotate(twiddle_angle(stage, i))


def configuration_words(w_start, w_len, cs, ds):
    return (w_start & 0x3FF) | (((w_len - 1) & 0x7F) << 16), (cs & 0xF) | ((ds & 0xF) << 8)


# PARTITION STEPS

def arrival(bins, coefficients):
    words = [(0, 0)] * POINTS
    saturated = False
    for k in range(BINS):
        xi, xq = bins[k]
        ci, cq = coefficients[k]
        full_i = rnd(xi * ci + xq * cq, 15)
        full_q = rnd(xq * ci - xi * cq, 15)
        yi = sat(full_i, 16)
        yq = sat(full_q, 16)
        saturated |= yi != full_i or yq != full_q
        words[bitrev10(k)] = (yi, yq)
    return words, saturated


def butterfly(a, b, w):
    ti = rnd(b[0] * w[0] - b[1] * w[1], 15)
    tq = rnd(b[0] * w[1] + b[1] * w[0], 15)
    sums = (rnd(a[0] + ti, 1), rnd(a[1] + tq, 1), rnd(a[0] - ti, 1), rnd(a[1] - tq, 1))
    clamped = tuple(sat(value, 16) for value in sums)
    saturated = clamped != sums
    return (clamped[0], clamped[1]), (clamped[2], clamped[3]), saturated


def idft_stage(data, stage):
    half = 1 << stage
    saturated = False
    for i in range(BUTTERFLIES):
        j = i % half
        a = ((i >> stage) << (stage + 1)) + j
        b = a + half
        data[a], data[b], clamped = butterfly(data[a], data[b], twiddle(stage, i))
        saturated |= clamped
    return saturated


def idft(words):
    data = list(words)
    saturated = False
    for stage in range(STAGES):
        saturated |= idft_stage(data, stage)
    return data, saturated


def correlate(coherent_sum, profile, w_start, w_len, cs):
    accumulator_i = 0
    accumulator_q = 0
    saturated = False
    for offset in range(w_len):
        n = (w_start + offset) % POINTS
        full_i = rnd(coherent_sum[n][0], cs)
        full_q = rnd(coherent_sum[n][1], cs)
        si = sat(full_i, 16)
        sq = sat(full_q, 16)
        saturated |= si != full_i or sq != full_q
        pi, pq = profile[n]
        accumulator_i += si * pi + sq * pq
        accumulator_q += sq * pi - si * pq
    return accumulator_i >> 8, accumulator_q >> 8, saturated


def accumulate_add(coherent_sum, profile, rotation):
    result = []
    saturated = False
    ri, rq = rotation
    for (si, sq), (pi, pq) in zip(coherent_sum, profile):
        full_i = si + rnd(pi * ri - pq * rq, 15)
        full_q = sq + rnd(pi * rq + pq * ri, 15)
        new_i = sat(full_i, 32)
        new_q = sat(full_q, 32)
        saturated |= new_i != full_i or new_q != full_q
        result.append((new_i, new_q))
    return result, saturated


def accumulate_start(profile):
    return list(profile)


def dump_power(coherent_sum, ds):
    powers = []
    saturated = False
    for si, sq in coherent_sum:
        full_i = rnd(si, ds)
        full_q = rnd(sq, ds)
        di = sat(full_i, 16)
        dq = sat(full_q, 16)
        saturated |= di != full_i or dq != full_q
        powers.append(di * di + dq * dq)
    return powers, saturated


def accumulate_restart(coherent_sum, profile, ds):
    powers, saturated = dump_power(coherent_sum, ds)
    return accumulate_start(profile), powers, saturated


# TOP STEPS

def vectoring(ci, cq):
    x, y, z, u, v = ci, cq, 0, GAIN_START, 0
    if x < 0:
        x, y, z, u = -x, -y, 32768, -u
    for i, step in enumerate(ATAN):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            z += step
            u, v = u - (v >> i), v + (u >> i)
        else:
            x, y = x - (y >> i), y + (x >> i)
            z -= step
            u, v = u + (v >> i), v - (u >> i)
        x = wrap(x, 36)
        y = wrap(y, 36)
        u = wrap(u, 18)
        v = wrap(v, 18)
        z &= 0xFFFF
    return z, clamp15(u), clamp15(v)


class Group:
    def __init__(self):
        self.length = 0
        self.theta_previous = 0
        self.delta_previous = None

    def start(self):
        self.length = 1
        self.theta_previous = 0
        self.delta_previous = None

    def judge(self, theta, drift_limit):
        delta = (theta - self.theta_previous) % 65536
        error = None
        unsteady = False
        if self.delta_previous is not None:
            error = signed16(delta - self.delta_previous)
            unsteady = abs(error) > drift_limit
        return delta, error, unsteady

    def add(self, theta, delta):
        self.length = min(self.length + 1, GROUP_MAX)
        self.theta_previous = theta
        self.delta_previous = delta


def power_accumulate(power, totals):
    if power is None:
        return [min(total, POWER_MAX) for total in totals]
    return [min(old + total, POWER_MAX) for old, total in zip(power, totals)]


def search(power, win_len, win_count, threshold):
    reports = []
    for window in range(win_count):
        first = window * win_len
        if first >= POINTS:
            break
        last = min(first + win_len, POINTS)
        peak_bin = first
        for n in range(first + 1, last):
            if power[n] > power[peak_bin]:
                peak_bin = n
        if power[peak_bin] > threshold:
            reports.append((window, peak_bin, power[peak_bin]))
    return reports


def report_words(report):
    window, peak_bin, peak_power = report
    return (window << 10) | peak_bin, peak_power


# STIMULUS AND EXPECTATION FILES

class Slot:
    def __init__(self, gap, first, last, root, lane_starts, bins, test_mode=TEST_MODE_LOW):
        self.gap = gap
        self.first = first
        self.last = last
        self.root = root
        self.lane_starts = lane_starts
        self.bins = bins
        self.test_mode = test_mode


class Stimulus:
    def __init__(self, writes, slots):
        self.writes = writes
        self.slots = slots


def read_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def parse_stimulus(words):
    write_count, slot_count = words[0], words[1]
    expected = 2 + 2 * write_count + slot_count * SLOT_WORDS
    if len(words) != expected:
        raise ValueError("stimulus has %d words, its header asks for %d" % (len(words), expected))
    writes = [(words[2 + 2 * i], words[3 + 2 * i]) for i in range(write_count)]
    slots = []
    position = 2 + 2 * write_count
    for _ in range(slot_count):
        gap, flags, starts = words[position:position + 3]
        position += 3
        bins = []
        for _ in range(PARTITIONS):
            bins.append([unpack16(word) for word in words[position:position + BINS]])
            position += BINS
        lane_starts = [(starts >> (8 * lane)) & 0xFF for lane in range(PARTITIONS)]
        slots.append(Slot(gap, bool(flags & 1), bool(flags & 2), (flags >> 16) & 0x3FF,
                          lane_starts, bins))
    return Stimulus(writes, slots)


def stimulus_words(stimulus):
    words = [len(stimulus.writes), len(stimulus.slots)]
    for address, data in stimulus.writes:
        words += [address, data]
    for slot in stimulus.slots:
        flags = int(slot.first) | (int(slot.last) << 1) | (slot.root << 16)
        starts = sum(start << (8 * lane) for lane, start in enumerate(slot.lane_starts))
        words += [slot.gap, flags, starts]
        for lane_bins in slot.bins:
            words += [pack16(pair) for pair in lane_bins]
    return words


def expect_words(result):
    words = [len(result.reports)]
    for report in result.reports:
        words += list(report_words(report))
    words += [result.status, result.occasions, result.groups, result.angle]
    return words


# CORE

class Occasion:
    def __init__(self, number, root, registers):
        window = registers[WINDOW]
        self.number = number
        self.root = root
        self.coefficients = zc_coefficients(root)
        self.w_start = window & 0x3FF
        self.w_len = ((window >> 16) & 0x7F) + 1
        self.ds = registers[SCALE] & 0xF
        self.drift_limit = registers[DRIFT] & 0xFFFF
        self.group = Group()
        self.half = None
        self.discarded = False
        self.power = None


class Result:
    def __init__(self, reports, powers, status, occasions, groups, angle, halves, abandoned):
        self.reports = reports
        self.powers = powers               # power half of every occasion searched
        self.halves = halves               # half taken by every closed occasion, None without a dump
        self.abandoned = abandoned         # half held by every abandoned occasion, None before its first dump
        self.status = status
        self.occasions = occasions
        self.groups = groups
        self.angle = angle


class Core:
    def __init__(self, discarded_occasions=(), trace=None):
        self.registers = dict(RESET_VALUES)
        self.discarded_occasions = set(discarded_occasions)
        self.trace = trace
        self.occasion = None
        self.opened = 0
        self.next_half = 0
        self.sums = [None] * PARTITIONS
        self.reports = []
        self.powers = []
        self.halves = []
        self.abandoned = []
        self.cycle = 0
        self.last_accepted = None
        self.slot_number = 0

    def log(self, text):
        if self.trace is not None:
            self.trace(text)

    def write(self, address, data):
        address &= 0xFFC
        if address == STATUS:
            self.registers[STATUS] &= ~(data & 0xFF)
        elif address in WRITABLE:
            self.registers[address] = data & WRITABLE[address]

    def set_status(self, bits):
        self.registers[STATUS] |= bits

    def count(self, address):
        self.registers[address] = (self.registers[address] + 1) & 0xFFFF

    def lane_enabled(self, lane):
        control = self.registers[CTRL]
        return bool(control & 2) and bool((control >> (4 + lane)) & 1)

    # SLOT ACCEPTANCE

    def accept(self, slot):
        if not self.registers[CTRL] & 1:
            return "ignored, not enabled"
        if self.occasion is None and not slot.first:
            return "ignored, no occasion open"
        if self.last_accepted is not None and self.cycle - self.last_accepted < SLOT_CYCLES:
            raise ValueError("slot %d comes %d cycles after the previous accepted marker; the model "
                             "needs %d to know it was accepted"
                             % (self.slot_number, self.cycle - self.last_accepted, SLOT_CYCLES))
        return None

    # An abandoned occasion's half is free again at once. The half pointer is not
    # wound back, so the next occasion takes the other half first.
    def open_occasion(self, slot):
        if self.occasion is not None:
            abandoned = self.occasion
            self.abandoned.append(abandoned.half)
            if abandoned.half is None:
                self.log("  occasion %d abandoned" % abandoned.number)
            else:
                self.log("  occasion %d abandoned, half %d free" % (abandoned.number, abandoned.half))
        self.opened += 1
        self.occasion = Occasion(self.opened, slot.root, self.registers)
        self.sums = [None] * PARTITIONS

    # DUMP INTO THE POWER HALF

    def deliver_dump(self, kind, powers):
        occasion = self.occasion
        if occasion.half is None and not occasion.discarded:
            if occasion.number in self.discarded_occasions:
                occasion.discarded = True
                self.set_status(STATUS_DISCARD)
            else:
                occasion.half = self.next_half
                self.next_half ^= 1
        totals = [sum(bins) for bins in zip(*powers)]
        if occasion.discarded:
            self.log("  dump %s discarded" % kind)
        else:
            occasion.power = power_accumulate(occasion.power, totals)
            self.log("  dump %s half %d" % (kind, occasion.half))
        for partition in range(PARTITIONS):
            self.log("    power %d %s" % (partition, " ".join("%08x" % value for value in powers[partition][:8])))
        if not occasion.discarded:
            self.log("    total   %s" % " ".join("%08x" % value for value in occasion.power[:8]))

    # REPETITION

    def transform(self, slot):
        profiles = []
        saturated = False
        for partition in range(PARTITIONS):
            words, flag_arrival = arrival(slot.bins[partition], self.occasion.coefficients)
            profile, flag_idft = idft(words)
            profiles.append(profile)
            saturated |= flag_arrival or flag_idft
        return profiles, saturated

    def repetition(self, slot, cs):
        occasion = self.occasion
        group = occasion.group
        profiles, saturated = self.transform(slot)

        if group.length == 0:
            self.sums = [accumulate_start(profile) for profile in profiles]
            group.start()
            self.log("  form start cs %d ds %d group 0 -> 1" % (cs, occasion.ds))
            self.log_profile(profiles[0])
            return saturated

        partials = []
        for partition in range(PARTITIONS):
            partial_i, partial_q, flag = correlate(self.sums[partition], profiles[partition],
                                                   occasion.w_start, occasion.w_len, cs)
            partials.append((partial_i, partial_q))
            saturated |= flag
        ci = sum(partial[0] for partial in partials)
        cq = sum(partial[1] for partial in partials)
        theta, ri, rq = vectoring(ci, cq)
        self.registers[ANGLE] = theta
        delta, error, unsteady = group.judge(theta, occasion.drift_limit)
        length_before = group.length

        if unsteady:
            powers = []
            for partition in range(PARTITIONS):
                self.sums[partition], partition_powers, flag = accumulate_restart(
                    self.sums[partition], profiles[partition], occasion.ds)
                powers.append(partition_powers)
                saturated |= flag
            group.start()
            self.count(GROUPS)
            form = FORM_RESTART
        else:
            for partition in range(PARTITIONS):
                self.sums[partition], flag = accumulate_add(self.sums[partition], profiles[partition], (ri, rq))
                saturated |= flag
            group.add(theta, delta)
            form = FORM_ADD

        self.log("  form %s cs %d ds %d group %d -> %d" % (FORM_NAMES[form], cs, occasion.ds,
                                                        length_before, group.length))
        for partition, (partial_i, partial_q) in enumerate(partials):
            self.log("  partial %d %08x %08x" % (partition, partial_i & 0xFFFFFFFF, partial_q & 0xFFFFFFFF))
        self.log("  sum %s %s" % (hex_signed(ci, 34), hex_signed(cq, 34)))
        self.log("  theta %04x R %04x %04x delta %04x error %s %s"
                 % (theta, ri & 0xFFFF, rq & 0xFFFF, delta,
                    "----" if error is None else "%04x" % (error & 0xFFFF),
                    "unsteady" if unsteady else "steady"))
        self.log_profile(profiles[0])
        if unsteady:
            self.deliver_dump("restart", powers)
        return saturated

    def log_profile(self, profile):
        self.log("  profile 0 %s" % " ".join("%08x" % pack16(word) for word in profile[:8]))

    # SLOT

    def slot(self, slot):
        self.cycle += slot.gap
        self.slot_number += 1
        reason = self.accept(slot)
        self.log("slot %d cycle %d first %d last %d root %d lanes %s"
                 % (self.slot_number, self.cycle, slot.first, slot.last, slot.root,
                    " ".join("%02x" % start for start in slot.lane_starts)))
        if reason:
            self.log("  " + reason)
            return
        self.last_accepted = self.cycle

        if slot.first:
            self.open_occasion(slot)
        occasion = self.occasion
        cs = clog2(occasion.group.length)
        word0, word1 = configuration_words(occasion.w_start, occasion.w_len, cs, occasion.ds)
        self.log("  occasion %d configuration %08x %08x" % (occasion.number, word0, word1))

        silent = 0
        for lane, start in enumerate(slot.lane_starts):
            if start == SILENT or not self.lane_enabled(lane) or slot.test_mode == TEST_MODE_HIGH:
                silent |= 1 << lane
            elif not 1 <= start <= LANE_WAIT:
                raise ValueError("slot %d lane %d starts at %d" % (self.slot_number, lane, start))

        saturated = False
        if silent:
            self.set_status(silent)
            self.log("  dropped, silent lanes %s"
                     % " ".join(str(lane) for lane in range(PARTITIONS) if silent >> lane & 1))
        else:
            saturated |= self.repetition(slot, cs)

        if slot.last:
            if occasion.group.length >= 1:
                powers = []
                for partition in range(PARTITIONS):
                    partition_powers, flag = dump_power(self.sums[partition], occasion.ds)
                    powers.append(partition_powers)
                    saturated |= flag
                self.deliver_dump("final", powers)
            self.close_occasion()

        if saturated:
            self.set_status(STATUS_SATURATED)

    def close_occasion(self):
        occasion = self.occasion
        self.count(OCCASIONS)
        self.halves.append(occasion.half)
        if occasion.power is not None:
            threshold = self.registers[THRESHOLD]
            shift_window = self.registers[SHIFT_WINDOW]
            win_len = (shift_window & 0x3FF) + 1
            win_count = ((shift_window >> 16) & 0x3F) + 1
            found = search(occasion.power, win_len, win_count, threshold)
            self.powers.append(occasion.power)
            for report in found:
                self.log("  report window %d bin %d power %08x" % report)
            self.reports += found
        self.log("  occasion %d closed, %d groups closed so far" % (occasion.number, self.registers[GROUPS]))
        self.occasion = None

    def result(self):
        status = self.registers[STATUS] & 0xFF
        return Result(list(self.reports), list(self.powers), status, self.registers[OCCASIONS],
                      self.registers[GROUPS], self.registers[ANGLE], list(self.halves), list(self.abandoned))


def simulate(stimulus, discarded_occasions=(), trace=None):
    core = Core(discarded_occasions, trace)
    for address, data in stimulus.writes:
        core.write(address, data)
    for slot in stimulus.slots:
        core.slot(slot)
    return core.result()


# COMMAND LINE

def case_discards(name):
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import gen_cases
    case = gen_cases.CASES.get(name)
    return case.discarded_occasions if case else ()


def main(arguments):
    trace = "--trace" in arguments
    names = [argument for argument in arguments if argument != "--trace"]
    if len(names) != 1:
        print("usage: bluetail_model.py tests/cases/NAME [--trace]", file=sys.stderr)
        return 2
    base = names[0]
    for suffix in (".stim.hex", ".expect.hex"):
        if base.endswith(suffix):
            base = base[:-len(suffix)]
    stimulus = parse_stimulus(read_words(base + ".stim.hex"))
    result = simulate(stimulus, case_discards(os.path.basename(base)), print if trace else None)

    for number, report in enumerate(result.reports):
        print("report %d window %d bin %d power %08x" % ((number,) + report))
    print("status %08x occasions %04x groups %04x angle %04x"
          % (result.status, result.occasions, result.groups, result.angle))

    actual = expect_words(result)
    expected = read_words(base + ".expect.hex")
    if actual == expected:
        print("expect match, %d reports" % len(result.reports))
        return 0
    print("expect MISMATCH (%d words, expected %d)" % (len(actual), len(expected)))
    for index in range(max(len(actual), len(expected))):
        got = "%08x" % actual[index] if index < len(actual) else "--------"
        want = "%08x" % expected[index] if index < len(expected) else "--------"
        if got != want:
            print("  word %d model %s file %s" % (index, got, want))
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
