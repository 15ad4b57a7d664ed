"""Writes the cases of the partition's unit testbench from the reference model.

Usage: python3 tests/unit/prach_antenna_unit.py [--check] [--run] [--source DIR] [--work DIR]

Each case is a pair of $readmemh files in tests/cases, unit_NAME.stim.hex with
the step sequence and its inputs, and unit_NAME.expect.hex with every word
that the testbench checks, in the order it checks them. --check compares the
stored cases with the model instead of writing them, and --run builds the
testbench in Verilator and runs every case at each multiplier count.
--source names the folder that the RTL and the model are read from, the
project root by default.
"""

import argparse
import cmath
import filecmp
import math
import os
import random
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

model = None

# OPERATIONS
END = 0x00
CONFIG = 0x01
ARRIVAL = 0x02
STAGES = 0x03
CORRELATE = 0x04
ACCUMULATE = 0x05
DUMP = 0x06
CHECK_TRANSFORM = 0x07
CHECK_COHERENT = 0x08
LOAD_COHERENT = 0x09
CHECK_SATURATED = 0x0A
TWIDDLES = 0x0B
LOAD_TRANSFORM = 0x0C
STAGE = 0x0D
IDLE_STAGE = 0x0E

TWIDDLE_COUNT = 512


def word32(value):
    return value & 0xFFFFFFFF


class Case:
    def __init__(self, name):
        self.name = name
        self.stim = []
        self.expect = []
        self.transform = [(0, 0)] * model.POINTS
        self.coherent = [(0, 0)] * model.POINTS
        self.saturated = False
        self.window = (0, 1)
        self.shifts = (0, 0)

    def operation(self, code, argument=0, comment=""):
        self.stim.append(("op", (code << 24) | argument, comment))

    def data(self, words):
        self.stim.extend(("data", word32(word), "") for word in words)

    def expected(self, words, comment=""):
        words = [word32(word) for word in words]
        if words:
            self.expect.append(("data", words[0], comment))
            self.expect.extend(("data", word, "") for word in words[1:])

    # STEPS

    def twiddles(self):
        self.operation(TWIDDLES, comment="twiddle table, angle m << 6")
        self.data(model.pack16(model.cordic_rotate(m << 6)) for m in range(TWIDDLE_COUNT))

    def config(self, w_start, w_len, cs, ds):
        self.operation(CONFIG, comment="configuration W_START %d W_LEN %d cs %d ds %d" % (w_start, w_len, cs, ds))
        self.data(model.configuration_words(w_start, w_len, cs, ds))
        self.window = (w_start, w_len)
        self.shifts = (cs, ds)
        self.saturated = False

    def arrival(self, bins, root, dry_from=0, coefficients=None):
        """dry_from: first nibble delivered with lane_valid low (0 for none)."""
        if coefficients is None:
            coefficients = model.zc_coefficients(root)
            self.operation(ARRIVAL, dry_from, "arrival, root %d, lane dry from nibble %d" % (root, dry_from))
        else:
            self.operation(ARRIVAL, dry_from, "arrival, given coefficients, lane dry from nibble %d" % dry_from)
        words = [model.pack16(pair) for pair in bins]
        self.data(words)
        self.data(model.pack16(pair) for pair in coefficients)
        if dry_from:
            received = []
            for k, word in enumerate(words):
                for nibble in range(8):
                    if 8 * k + nibble >= dry_from:
                        word &= ~(0xF << (28 - 4 * nibble))
                received.append(model.unpack16(word))
            bins = received
        self.transform, clamped = model.arrival(bins, coefficients)
        self.saturated |= clamped

    def stages(self):
        self.operation(STAGES, comment="ten transform stages")
        self.transform, clamped = model.idft(self.transform)
        self.saturated |= clamped

    def stage(self, number):
        self.operation(STAGE, number, "transform stage %d alone" % number)
        self.transform = list(self.transform)
        self.saturated |= model.idft_stage(self.transform, number)

    def idle_stage(self, argument):
        self.operation(IDLE_STAGE, argument, "stage argument %d, which does nothing" % argument)

    def correlate(self):
        self.operation(CORRELATE, comment="correlation")
        w_start, w_len = self.window
        partial_i, partial_q, clamped = model.correlate(self.coherent, self.transform, w_start, w_len, self.shifts[0])
        self.saturated |= clamped
        self.expected([partial_i, partial_q], "partial correlation")
        return partial_i, partial_q

    def start(self):
        self.operation(ACCUMULATE, model.FORM_START, "start pass")
        self.data([0])
        self.coherent = model.accumulate_start(self.transform)

    def add(self, rotation):
        self.operation(ACCUMULATE, model.FORM_ADD, "add pass, R (%d, %d)" % rotation)
        self.data([model.pack16(rotation)])
        self.coherent, clamped = model.accumulate_add(self.coherent, self.transform, rotation)
        self.saturated |= clamped

    def restart(self):
        self.operation(ACCUMULATE, model.FORM_RESTART, "restart pass")
        self.data([0])
        self.coherent, powers, clamped = model.accumulate_restart(self.coherent, self.transform, self.shifts[1])
        self.saturated |= clamped
        self.expected(powers, "restart powers")

    def dump(self):
        self.operation(DUMP, comment="dump")
        powers, clamped = model.dump_power(self.coherent, self.shifts[1])
        self.saturated |= clamped
        self.expected(powers, "dump powers")

    # CHECKS AND LOADS

    def check_transform(self):
        self.operation(CHECK_TRANSFORM, comment="transform memory")
        self.expected([model.pack16(pair) for pair in self.transform], "transform words")

    def check_coherent(self):
        self.operation(CHECK_COHERENT, comment="coherent memory")
        words = []
        for pair in self.coherent:
            words.extend(pair)
        self.expected(words, "coherent sum, I and Q of each bin")

    def load_coherent(self, values):
        self.operation(LOAD_COHERENT, comment="coherent memory loaded directly")
        words = []
        for pair in values:
            words.extend(pair)
        self.data(words)
        self.coherent = list(values)

    def load_transform(self, values):
        self.operation(LOAD_TRANSFORM, comment="transform memory loaded directly")
        self.data(model.pack16(pair) for pair in values)
        self.transform = list(values)

    def check_saturated(self):
        self.operation(CHECK_SATURATED, comment="saturation flag")
        self.expected([int(self.saturated)], "saturation flag")

    # FILES

    def write(self, folder):
        self.operation(END, len(self.expect), "end, with the count of expected words")
        header = "// generated by tests/unit/prach_antenna_unit.py from the reference model\n"
        for suffix, lines in (("stim", self.stim), ("expect", self.expect)):
            path = os.path.join(folder, "unit_%s.%s.hex" % (self.name, suffix))
            with open(path, "w") as output:
                output.write(header)
                for _, word, comment in lines:
                    output.write("%08x%s\n" % (word, "  // " + comment if comment else ""))
        return len(self.stim), len(self.expect)


# STIMULUS

def preamble(generator, root, amplitude, delay, phase, noise):
    """Bins of one repetition: the root sequence with a cyclic delay, a phase and noise."""
    coefficients = model.zc_coefficients(root)
    bins = []
    for k in range(model.BINS):
        c = complex(*coefficients[k]) / 32767
        value = amplitude * c * cmath.exp(-2j * math.pi * k * delay / model.POINTS + 1j * phase)
        value += complex(generator.gauss(0, noise), generator.gauss(0, noise))
        bins.append((model.sat(round(value.real), 16), model.sat(round(value.imag), 16)))
    return bins


def full_scale(generator):
    return [(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(model.BINS)]


def large_sums(generator, bits):
    limit = 1 << bits
    return [(generator.randint(-limit, limit - 1), generator.randint(-limit, limit - 1))
            for _ in range(model.POINTS)]


def edge_sums(generator):
    """Sums within reach of the 32-bit limits, so that an add pass clamps."""
    top = (1 << 31) - 1
    values = []
    for _ in range(model.POINTS):
        pair = []
        for _ in range(2):
            choice = generator.randint(0, 3)
            if choice == 0:
                pair.append(top - generator.randint(0, 40000))
            elif choice == 1:
                pair.append(-top - 1 + generator.randint(0, 40000))
            else:
                pair.append(generator.randint(-top - 1, top))
        values.append(tuple(pair))
    return values


def rotation_for(partial_i, partial_q):
    _, rotation_i, rotation_q = model.vectoring(4 * partial_i, 4 * partial_q)
    return rotation_i, rotation_q


def group_case():
    """Three repetitions of one root: start, add with its correlation, restart and dump."""
    generator = random.Random(1)
    case = Case("group")
    root = 129
    case.twiddles()

    case.config(1000, 60, 0, 2)
    case.arrival(preamble(generator, root, 20000, 30, 0.0, 1500), root)
    case.check_transform()
    case.stages()
    case.check_transform()
    case.start()
    case.check_coherent()
    case.check_saturated()

    case.config(1000, 60, model.clog2(1), 2)
    case.arrival(preamble(generator, root, 20000, 30, 0.9, 1500), root)
    case.stages()
    case.check_transform()
    partial = case.correlate()
    case.add(rotation_for(*partial))
    case.check_coherent()
    case.check_saturated()

    case.config(1000, 60, model.clog2(2), 2)
    case.arrival(preamble(generator, root, 18000, 30, 2.6, 3000), root)
    case.stages()
    case.correlate()
    case.restart()
    case.check_coherent()
    case.dump()
    case.check_saturated()
    return case


def saturate_case():
    """Each clamp alone after a configuration step, and shifts at both ends of their range."""
    generator = random.Random(2)
    case = Case("saturate")
    root = 838
    case.twiddles()

    case.config(1023, 128, 1, 0)
    case.check_saturated()
    case.arrival(full_scale(generator), root, dry_from=8 * 700 + 3)
    case.check_saturated()
    case.check_transform()

    case.config(1023, 128, 1, 0)
    case.check_saturated()
    case.stages()
    case.check_transform()
    case.check_saturated()

    # A full-scale word at -45 degrees turned by a twiddle at 45 degrees
    # gives a real part of about 46,340, so stage 2 clamps.
    case.config(1023, 128, 1, 0)
    case.load_transform([(32767, -32768)] * model.POINTS)
    case.stage(2)
    case.check_transform()
    case.check_saturated()

    case.config(1023, 128, 1, 0)
    case.load_transform(full_scale(generator) + full_scale(generator)[:model.POINTS - model.BINS])
    case.stage(9)
    case.check_transform()

    case.config(1023, 128, 1, 0)
    case.load_coherent(large_sums(generator, 31))
    case.correlate()
    case.check_saturated()

    case.config(5, 1, 0, 0)
    case.load_coherent(edge_sums(generator))
    case.add((32767, -32767))
    case.check_coherent()
    case.check_saturated()

    case.config(5, 1, 0, 0)
    case.correlate()
    case.check_saturated()

    case.config(5, 1, 0, 0)
    case.dump()
    case.check_saturated()

    case.config(300, 7, 15, 15)
    case.load_coherent(large_sums(generator, 29))
    case.correlate()
    case.dump()
    case.check_saturated()

    case.config(300, 7, 14, 3)
    case.restart()
    case.check_coherent()
    case.check_saturated()
    return case


def stage_arguments_case():
    """Stage arguments 10 to 15, each after an arrival that passes its bins through unchanged."""
    generator = random.Random(4)
    case = Case("stage_arguments")
    passing = [(32767, 0)] * model.BINS
    for argument in range(10, 16):
        case.config(0, 1, 0, 0)
        bins = [(generator.randint(-8000, 8000), generator.randint(-8000, 8000)) for _ in range(model.BINS)]
        case.arrival(bins, None, coefficients=passing)
        case.idle_stage(argument)
        case.check_transform()
        case.start()
        case.dump()
        case.check_saturated()
    return case


CASES = (group_case, saturate_case, stage_arguments_case)
MULTIPLIER_COUNTS = (1, 2, 3)
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
KIT_MODELS = [
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_2P_512x32_c2_bm_bist.v"),
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_512x64_c2_bm_bist.v"),
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
]
PARTITION_RTL = ["sram_2p_512x32", "sram_1p_512x64", "clock_gate", "step_decoder", "lane_deserializer",
                 "complex_multiplier", "idft_engine", "correlator", "coherent_accumulator", "prach_antenna"]


def write_cases(folder):
    for make_case in CASES:
        case = make_case()
        stim_count, expect_count = case.write(folder)
        print("unit_%s: %d stimulus words, %d expected words" % (case.name, stim_count, expect_count))


def check_cases():
    stored = os.path.join(ROOT, "tests", "cases")
    with tempfile.TemporaryDirectory() as folder:
        write_cases(folder)
        names = sorted(os.listdir(folder))
        _, differing, missing = filecmp.cmpfiles(folder, stored, names, shallow=False)
    for name in differing + missing:
        print("tests/cases/%s differs from the model" % name)
    return not differing and not missing


def run_cases(work, source):
    bench = os.path.join(ROOT, "tests", "unit", "prach_antenna_unit_tb.sv")
    sources = KIT_MODELS + [os.path.join(source, "rtl", name + ".v") for name in PARTITION_RTL] + [bench]
    failed = []
    for count in MULTIPLIER_COUNTS:
        build = os.path.join(work, "multiplier_count_%d" % count)
        command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-SPECIFYIGN", "-DFUNCTIONAL", "--top-module", "prach_antenna_unit_tb",
                   "-GMULTIPLIER_COUNT=%d" % count, "--Mdir", build, "-o", "prach_antenna_unit_tb"] + sources
        built = subprocess.run(command, capture_output=True, text=True)
        if built.returncode != 0:
            print(built.stdout[-3000:] + built.stderr[-3000:])
            failed.append("build, count %d" % count)
            continue
        for make_case in CASES:
            name = make_case.__name__[:-len("_case")]
            ran = subprocess.run([os.path.join(build, "prach_antenna_unit_tb"), "+case=" + name],
                                 capture_output=True, text=True, cwd=ROOT)
            output = ran.stdout + ran.stderr
            summary = [line for line in output.splitlines() if line.startswith(("checks:", "UNIT "))]
            print("count %d, case %s: %s" % (count, name, ", ".join(summary) or "no summary"))
            if ran.returncode != 0 or summary[-1:] != ["UNIT PASS"]:
                print(output[-3000:])
                failed.append("%s, count %d" % (name, count))
    print("partition unit runs failed: %s" % ("; ".join(failed) if failed else "none"))
    return not failed


def main():
    global model
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--run", action="store_true")
    parser.add_argument("--source", default=ROOT)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "partition_rtl", "unit"))
    arguments = parser.parse_args()
    source = os.path.abspath(arguments.source)
    sys.path.insert(0, os.path.join(source, "model"))
    import bluetail_model as model
    passed = True
    if arguments.check:
        passed = check_cases()
    elif not arguments.run:
        write_cases(os.path.join(ROOT, "tests", "cases"))
    if arguments.run:
        os.makedirs(arguments.work, exist_ok=True)
        passed = run_cases(os.path.abspath(arguments.work), source) and passed
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
