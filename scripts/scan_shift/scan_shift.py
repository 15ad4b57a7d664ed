#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

import netlist
import trace_chains

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELLS = os.path.join(KIT, "sg13g2_stdcell", "verilog")
SRAMS = os.path.join(KIT, "sg13g2_sram", "verilog")
SRAM_MODELS = ["RM_IHPSG13_1P_512x64_c2_bm_bist.v", "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
               "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
PARTITION = "prach_antenna"
PATTERN_BITS = 136              # header, 0101 and 0011, as the shifter sends them
TIMEOUT = 1800


def placed(level, name, suffix=""):
    return os.path.join(ROOT, "build", level + suffix, "layout", name)


# CELL MODELS
# A run-time copy of the kit's cell models in which every flop's Q changes
# 100 ps after its clock. Without it, a flop whose clock comes through more
# buffers than its neighbour's captures the neighbour's new value and the
# chain loses a bit.

def delayed_cells(work):
    path = os.path.join(work, "sg13g2_stdcell_delayed_q.v")
    with open(os.path.join(CELLS, "sg13g2_stdcell.v")) as handle:
        text = handle.read()
    flop = None
    lines = []
    for line in text.splitlines():
        match = re.match(r"\s*module\s+(\w+)", line)
        if match:
            flop = re.match(r"sg13g2_s?df", match.group(1)) is not None
        if flop:
            line = re.sub(r"\b(buf|not)\s*\((Q|Q_N),", r"\1 #0.1 (\2,", line)
        lines.append(line)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


# LAYOUT REPORT
# The stitch stage prints one line for each chain it builds.

def reported_lengths(log):
    lengths = {}
    with open(log) as handle:
        for line in handle:
            match = re.match(r"scan: chain (\d+) on (\S+), (\d+) flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(3))
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=[PARTITION, "bluetail_prach"])
    parser.add_argument("--netlist")
    parser.add_argument("--partition")
    parser.add_argument("--grade", default="", help="a grade's build folders, such as 122 for build/LEVEL_122")
    parser.add_argument("--work")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    level = arguments.level
    top = level != PARTITION
    suffix = "_" + arguments.grade if arguments.grade else ""
    arguments.partition = arguments.partition or placed(PARTITION, "detail_place.v", suffix)
    netlist_path = arguments.netlist or placed(level, "detail_place.v", suffix)
    work = arguments.work or os.path.join(ROOT, "build", "checks", "scan_shift", level + suffix)
    os.makedirs(work, exist_ok=True)
    results = []

    def result(name, passed, detail):
        results.append(passed)
        print("%s %s: %s" % ("PASS" if passed else "FAIL", name, detail))

    simulator = shlex.split(os.environ.get("SIM_RUN", ""))
    inputs = [netlist_path, placed(level, "scan_stitch.log", suffix)]
    if top:
        inputs += [arguments.partition, placed(PARTITION, "scan_stitch.log", suffix)]
    missing = [path for path in inputs if not os.path.exists(path)]
    if not simulator or missing:
        result("inputs", False, "no simulator command in SIM_RUN" if not simulator else "missing " + ", ".join(missing))
        print("%d passed, %d failed" % (results.count(True), results.count(False)))
        return 1

    # TRACE
    models = [os.path.join(CELLS, "sg13g2_stdcell.v")] + [os.path.join(SRAMS, name) for name in SRAM_MODELS[:2]]
    models.append(os.path.join(ROOT, "rtl", "sample_link_phy.v"))
    interfaces = netlist.read_interfaces(models + ([arguments.partition] if top else []))
    partition_chains = {}
    if top:
        partition = netlist.read_netlist(arguments.partition, interfaces)[PARTITION]
        for bit, length, inversions, broken in trace_chains.trace_level(partition, {})[0]:
            partition_chains[bit] = (length, inversions)
    modules = netlist.read_netlist(netlist_path, interfaces)
    if level not in modules:
        result("netlist", False, "%s holds no module %s" % (netlist_path, level))
        print("%d passed, %d failed" % (results.count(True), results.count(False)))
        return 1
    module = modules[level]
    chains, loose, spares, stitched_spares = trace_chains.trace_level(module, partition_chains)

    layout = reported_lengths(placed(level, "scan_stitch.log", suffix))
    if top:
        inner = reported_lengths(placed(PARTITION, "scan_stitch.log", suffix))
        for bit in range(16):
            if bit % 4 in inner:
                layout[bit] = inner[bit % 4]

    # SIMULATE
    bench = "scan_shift_%s_tb" % level
    files = [os.path.join(ROOT, "tb", "sample_link_stimulus.sv"), os.path.join(ROOT, "views", "sample_link_phy_model.v")] \
        if top else []
    files += ([arguments.partition] if top else []) + [netlist_path]
    files += [os.path.join(ROOT, "scripts", "scan_shift", name) for name in ("scan_shifter.sv", bench + ".sv")]
    libraries = [os.path.join(CELLS, "sg13g2_udp.v"), delayed_cells(work)] + [os.path.join(SRAMS, name) for name in SRAM_MODELS]
    # The chain count of the bench follows the netlist's scan ports.
    with open(os.path.join(work, "scan_chains.svh"), "w") as handle:
        handle.write("localparam int CHAINS = %d;\n" % len(chains))
    command_file = os.path.join(work, "sim.f")
    with open(command_file, "w") as handle:
        handle.write("+define+FUNCTIONAL\n+nospecify\n+incdir+%s\n" % work)
        handle.write("".join("-v %s\n" % path for path in libraries))
        handle.write("".join("%s\n" % path for path in files))
    longest = max([length for _, length, _, _ in chains] + list(layout.values()) + [0])
    cycles = longest + PATTERN_BITS + 16

    def pin_threads():
        allowed = sorted(os.sched_getaffinity(0))
        start = os.getpid() % len(allowed)
        os.sched_setaffinity(0, [allowed[(start + index) % len(allowed)] for index in range(min(arguments.threads, len(allowed)))])

    log_path = os.path.join(work, "sim.log")
    try:
        run = subprocess.run(simulator + ["-f", command_file, "+cycles=%d" % cycles], cwd=ROOT, capture_output=True,
                             text=True, timeout=TIMEOUT, preexec_fn=pin_threads)
        output = run.stdout + run.stderr
        status = run.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode() + "\ntimed out after %d s\n" % TIMEOUT
        status = -1
    with open(log_path, "w") as handle:
        handle.write(output)
    simulated = {}
    for line in output.splitlines():
        match = re.match(r"SCAN chain (\d+) length (-?\d+) errors (\d+) first_error (-?\d+) checked (\d+)", line)
        if match:
            simulated[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    finished = status == 0 and re.search(r"^SCAN DONE", output, re.M) is not None
    result("simulation", finished, "%d cycles at the shift period, log %s" % (cycles, os.path.relpath(log_path, ROOT)))

    # CHAINS
    for bit, length, inversions, broken in chains:
        reported = layout.get(bit)
        measured = simulated.get(bit)
        problems = []
        if broken:
            problems.append("broken after %d flops (%s)" % (length, broken))
        if inversions % 2:
            problems.append("inverted")
        if reported != length:
            problems.append("layout reports %s flops, netlist has %d" % (reported, length))
        if measured is None:
            problems.append("no simulation result")
        else:
            sim_length, errors, first_error, checked = measured
            if sim_length != length:
                problems.append("simulated length %d" % sim_length)
            if errors:
                problems.append("%d bits wrong from bit %d" % (errors, first_error))
            if checked < PATTERN_BITS:
                problems.append("only %d bits came out" % checked)
        detail = "%d flops, layout %s, simulated %s" % (length, reported, measured[0] if measured else "none")
        result("chain %d" % bit, not problems, "; ".join(problems) if problems else detail + ", patterns intact")

    result("every scan flop in a chain", not loose,
           "%d scan flops in no chain, first %s" % (len(loose), loose[0]) if loose else "none left out")
    result("spare flops on no chain", bool(spares) and not stitched_spares,
           "%d spare flops, %d in a chain%s" % (len(spares), len(stitched_spares),
                                                ", first " + stitched_spares[0] if stitched_spares else ""))

    # TEST CONTROLS
    for name, sources, bad in trace_chains.control_checks(module):
        result("control %s" % name, not bad, ("reached by " + ", ".join(bad)) if bad else "from " + ", ".join(sources))
    if top:
        toggles = [line for line in output.splitlines() if line.startswith("CONTROL toggled")]
        final = re.search(r"^CONTROL final ([01xz]+)", output, re.M)
        held = not toggles and final is not None and set(final.group(1)) == {"1"}
        result("partition controls held high during shift", held,
               "%d changes, final %s" % (len(toggles), final.group(1) if final else "missing"))

    print("%d passed, %d failed" % (results.count(True), results.count(False)))
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
