#!/usr/bin/env python3
"""Run the unit benches against the reference model.

Usage: python3 tests/unit/run_units.py [--source DIR] [--work DIR] [--threads N] [NAME ...]

The RTL and the model are read from the source folder, the project root by
default or a copy of the sources such as build/eco/source. A bench is taken
from the copy where it holds one, as release 1.1's copy holds the register
file bench with the new status input. The register file bench runs in the simulator
that SIM_RUN names, and the others in Verilator.
"""

import argparse
import cmath
import math
import os
import random
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
UNIT_DIR = os.path.join(ROOT, "tests", "unit")

model = None

SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
CELLS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")


def load_model(source):
    global model
    sys.path.insert(0, os.path.join(source, "model"))
    import bluetail_model as model


def kit_models():
    return [os.path.join(SRAM, "RM_IHPSG13_1P_512x64_c2_bm_bist.v"),
            os.path.join(SRAM, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
            os.path.join(CELLS, "sg13g2_udp.v"),
            os.path.join(CELLS, "sg13g2_stdcell.v")]


# VECTORS

def cordic_vectors(work):
    path = os.path.join(work, "cordic_rotator.hex")
    with open(path, "w") as out:
        for angle in range(65536):
            out.write("%08x\n" % model.pack16(model.cordic_rotate(angle)))
    return ["+vectors=" + path]


def drift_vectors(work):
    generator = random.Random(7)
    limit = 1 << 33
    pairs = [(0, 0), (1, 0), (-1, 0), (0, 1), (0, -1), (-limit, -limit), (limit - 1, limit - 1),
             (-limit, limit - 1), (limit - 1, -limit), (-5, 0), (-(1 << 20), 0)]
    while len(pairs) < 4096:
        bits = generator.choice((8, 16, 24, 30, 33, 34))
        pairs.append((generator.randrange(-(1 << (bits - 1)), 1 << (bits - 1)),
                      generator.randrange(-(1 << (bits - 1)), 1 << (bits - 1))))
    base = os.path.join(work, "drift_estimator")
    with open(base + ".in", "w") as inputs, open(base + ".out", "w") as outputs:
        for ci, cq in pairs:
            inputs.write("%017x\n" % (((ci & (limit * 2 - 1)) << 34) | (cq & (limit * 2 - 1))))
            theta, ri, rq = model.vectoring(ci, cq)
            outputs.write("%04x%04x%04x\n" % (theta, ri & 0xFFFF, rq & 0xFFFF))
    return ["+vectors=" + base]


def generator_vectors(work):
    generator = random.Random(11)
    roots = [1, 129, 838, 839, 1023] + [generator.randrange(1024) for _ in range(3)]
    path = os.path.join(work, "coefficient_generator")
    with open(path + ".roots", "w") as out:
        for root in roots:
            out.write("%03x\n" % root)
    with open(path + ".hex", "w") as out:
        for root in roots:
            for coefficient in model.zc_coefficients(root):
                out.write("%08x\n" % model.pack16(coefficient))
        for stage in range(model.STAGES):
            for index in range(model.BUTTERFLIES):
                out.write("%08x\n" % model.pack16(model.twiddle(stage, index)))
    return ["+vectors=" + path]


def spectrum_vectors(work):
    """Angle of every bin of the 839-point DFT of x_u(n) = exp(-j*pi*u*n*(n+1)/839), in 2^32 parts of a turn."""
    bins = 839
    roots = [1, 2, 129, 619, 838]
    turns = [cmath.exp(-2j * math.pi * index / bins) for index in range(bins)]
    path = os.path.join(work, "root_spectrum")
    with open(path + ".roots", "w") as out:
        for root in roots:
            out.write("%03x\n" % root)
    with open(path + ".hex", "w") as out:
        for root in roots:
            sequence = [cmath.exp(-1j * math.pi * root * n * (n + 1) / bins) for n in range(bins)]
            for k in range(bins):
                value = sum(x * turns[n * k % bins] for n, x in enumerate(sequence))
                out.write("%08x\n" % (round(cmath.phase(value) / (2 * math.pi) * 2 ** 32) & 0xFFFFFFFF))
    return ["+vectors=" + path]


def power_vectors(work):
    """Occasions of one to three dumps, searched with random window settings and back-pressure."""
    generator = random.Random(3)
    base = os.path.join(work, "power_search")
    occasions = []
    for number in range(6):
        dumps = []
        for _ in range(generator.randrange(1, 4)):
            scale = generator.choice((1 << 10, 1 << 20, 1 << 31))
            partitions = [[generator.randrange(scale) for _ in range(model.POINTS)] for _ in range(4)]
            if number == 2:
                partitions = [[(1 << 31) for _ in range(model.POINTS)] for _ in range(4)]
            if number == 4:
                flat = generator.randrange(scale)
                partitions = [[flat] * model.POINTS for _ in range(4)]
            dumps.append(partitions)
        win_len = generator.choice((1, 7, 64, 100, 1024))
        win_count = generator.randrange(1, 65)
        occasions.append((dumps, win_len, win_count, generator.random()))
    with open(base + ".stim", "w") as stim, open(base + ".expect", "w") as expect:
        stim.write("%08x\n" % len(occasions))
        reports = []
        for dumps, win_len, win_count, quantile in occasions:
            power = None
            for partitions in dumps:
                totals = [sum(column) for column in zip(*partitions)]
                power = model.power_accumulate(power, totals)
            threshold = max(sorted(power)[int(quantile * (model.POINTS - 1))] - 1, 0)
            stim.write("%08x\n%08x\n%08x\n%08x\n" % (len(dumps), win_len - 1, win_count - 1, threshold))
            for partitions in dumps:
                for bin_index in range(model.POINTS):
                    for partition in range(4):
                        stim.write("%08x\n" % partitions[partition][bin_index])
            reports += model.search(power, win_len, win_count, threshold)
        expect.write("%08x\n" % len(reports))
        for report in reports:
            high, low = model.report_words(report)
            expect.write("%04x%08x\n" % (high, low))
    return ["+vectors=" + base]


def no_vectors(work):
    return []


# RTL files, whether the kit's models are needed, and the vectors
UNITS = {
    "lane_aligner": (["lane_aligner"], False, no_vectors),
    "cordic_rotator": (["cordic_rotator"], False, cordic_vectors),
    "drift_estimator": (["drift_estimator"], False, drift_vectors),
    "coefficient_generator": (["coefficient_generator", "root_inverse", "cordic_rotator", "clock_gate"], True, generator_vectors),
    "root_spectrum": (["coefficient_generator", "root_inverse", "cordic_rotator", "clock_gate"], True, spectrum_vectors),
    "power_search": (["result_adder", "power_accumulator", "peak_detector", "report_port", "clock_gate", "sram_1p_512x64"],
                     True, power_vectors),
}
SIMULATOR_UNITS = ["ahb_register_file"]
PARTITION_UNIT = "prach_antenna_unit"
NAMES = sorted(list(UNITS) + SIMULATOR_UNITS + [PARTITION_UNIT])


# BUILD AND RUN
# Every command is held to the given number of CPUs, builds included.

def limit_threads(threads):
    allowed = sorted(os.sched_getaffinity(0))
    start = os.getpid() % len(allowed)
    os.sched_setaffinity(0, [allowed[(start + index) % len(allowed)] for index in range(min(threads, len(allowed)))])


def run_logged(command, log_path, threads, cwd=ROOT):
    ran = subprocess.run(command, capture_output=True, text=True, cwd=cwd, preexec_fn=lambda: limit_threads(threads))
    output = ran.stdout + ran.stderr
    with open(log_path, "a") as log:
        log.write("$ %s\n%s\n" % (" ".join(command), output))
    return ran.returncode, output


def run_verilator_unit(name, source, work, threads):
    modules, needs_kit, make_vectors = UNITS[name]
    sources = [os.path.join(source, "rtl", module + ".v") for module in modules] + (kit_models() if needs_kit else [])
    build = os.path.join(work, name)
    log_path = os.path.join(build, "run.log")
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "--timescale", "1ns/1ps", "--top-module", name + "_tb",
               "--Mdir", build, "-o", name, os.path.join(UNIT_DIR, name + "_tb.sv")] + sources
    status, _ = run_logged(command, log_path, threads)
    if status != 0:
        return False, "build failed", log_path
    plusargs = make_vectors(work)
    status, output = run_logged([os.path.join(build, name)] + plusargs, log_path, threads, cwd=work)
    lines = [line for line in output.splitlines() if line.startswith("UNIT ")]
    passed = status == 0 and len(lines) == 1 and lines[0].startswith("UNIT PASS")
    detail = lines[-1].split(":", 1)[-1].strip() if lines else "no UNIT line, exit %d" % status
    return passed, detail, log_path


def run_simulator_unit(name, source, work, threads):
    build = os.path.join(work, name)
    log_path = os.path.join(build, "run.log")
    simulator = shlex.split(os.environ.get("SIM_RUN", ""))
    if not simulator:
        return False, "no simulator command in SIM_RUN", log_path

    # Files of the project's list are taken from the source folder where it holds them.
    command_file = os.path.join(build, "files.f")
    with open(os.path.join(UNIT_DIR, name + ".f")) as listed, open(command_file, "w") as command:
        for line in listed.read().splitlines():
            if line.startswith("rtl/"):
                line = os.path.join(source, line)
            elif line and not line.startswith(("-", "+")):
                line = os.path.join(source if os.path.exists(os.path.join(source, line)) else ROOT, line)
            command.write(line + "\n")
    status, output = run_logged(simulator + ["-f", command_file], log_path, threads)
    counts = re.findall(r"^(\d+) passed, (\d+) failed$", output, re.M)
    passed = status == 0 and len(counts) == 1 and counts[0][1] == "0"
    detail = "%s passed, %s failed" % counts[-1] if counts else "no closing count, exit %d" % status
    return passed, detail, log_path


def run_partition_unit(name, source, work, threads):
    build = os.path.join(work, name)
    log_path = os.path.join(build, "run.log")
    command = [sys.executable, os.path.join(UNIT_DIR, name + ".py"), "--check", "--run", "--source", source,
               "--work", build]
    status, output = run_logged(command, log_path, threads)
    runs = re.findall(r"^count (\d+), case (\w+): (.*)$", output, re.M)
    failing = ["%s at count %s" % (case, count) for count, case, summary in runs if not summary.endswith("UNIT PASS")]
    stale = re.findall(r"^tests/cases/(\S+) differs from the model$", output, re.M)
    passed = status == 0 and bool(runs) and not failing and not stale
    cases = " and ".join(sorted({case for _, case, _ in runs}))
    counts = ", ".join(sorted({count for count, _, _ in runs}))
    detail = "%d of %d runs pass, cases %s at multiplier counts %s" % (len(runs) - len(failing), len(runs), cases, counts)
    if stale:
        detail += ", cases differ from the model: " + " ".join(stale)
    elif status == 0:
        detail += ", stored cases match the model"
    return passed, detail, log_path


def shown(path):
    inside = os.path.commonpath([path, ROOT]) == ROOT
    return os.path.relpath(path, ROOT) if inside else path


def run_unit(name, source, work, threads):
    os.makedirs(os.path.join(work, name), exist_ok=True)
    open(os.path.join(work, name, "run.log"), "w").close()
    if name in UNITS:
        runner = run_verilator_unit
    elif name in SIMULATOR_UNITS:
        runner = run_simulator_unit
    else:
        runner = run_partition_unit
    start = time.monotonic()
    passed, detail, log_path = runner(name, source, work, threads)
    if not passed:
        with open(log_path) as log:
            faults = [line for line in log.read().splitlines()
                      if re.search(r"FAIL|Error|FATAL", line) and not line.startswith(("$ ", "UNIT "))]
        for line in faults[:8]:
            print("  " + line)
    print("UNIT %s %s: %s (%.1f s, log %s)" % ("PASS" if passed else "FAIL", name, detail, time.monotonic() - start,
                                              shown(log_path)), flush=True)
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", default=ROOT)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "top_rtl", "unit"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    source = os.path.abspath(arguments.source)
    work = os.path.abspath(arguments.work)
    names = arguments.names or NAMES
    unknown = [name for name in names if name not in NAMES]
    missing = [folder for folder in ("rtl", "model") if not os.path.isdir(os.path.join(source, folder))]
    if unknown or missing:
        print("UNIT FAIL inputs: %s" % ("unknown bench " + " ".join(unknown) if unknown
                                          else "%s holds no %s" % (source, " or ".join(missing))))
        return 1

    print("sources: %s" % shown(source))
    load_model(source)
    os.makedirs(work, exist_ok=True)
    failed = [name for name in names if not run_unit(name, source, work, arguments.threads)]
    print("%d passed, %d failed%s" % (len(names) - len(failed), len(failed), ": " + " ".join(failed) if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
