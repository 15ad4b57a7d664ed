#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SRAM_MODELS = ["RM_IHPSG13_1P_512x64_c2_bm_bist.v", "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
               "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
CONFIGS = {"bluetail_prach": "design.json", "prach_antenna": "designs/prach_antenna.json"}
CASE = "tests/cases/short.stim.hex"
TIMEOUT = 1800


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(CONFIGS))
    parser.add_argument("--replace", nargs="*", default=[], help="RTL files that stand in for those of the same name")
    parser.add_argument("--design", help="another copy of the level's design description, such as a grade's")
    parser.add_argument("--work")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    level = arguments.level
    config = arguments.design or CONFIGS[level]
    work = arguments.work or os.path.join(ROOT, "build", "checks", "xcheck", level)
    os.makedirs(work, exist_ok=True)
    results = []

    def result(name, passed, detail):
        results.append(passed)
        print("%s %s: %s" % ("PASS" if passed else "FAIL", name, detail))

    def close():
        print("%d passed, %d failed" % (results.count(True), results.count(False)))
        return 0 if results and all(results) else 1

    simulator = shlex.split(os.environ.get("SIM_RUN", ""))
    if not simulator:
        result("inputs", False, "no simulator command in SIM_RUN")
        return close()

    # SOURCES
    # The PHY runs on its simulation model, the SRAMs on the kit's.
    with open(os.path.join(ROOT, config)) as handle:
        files = [path for path in json.load(handle)["files"] if not path.endswith("sample_link_phy.v")]
    replacements = {os.path.basename(path): os.path.abspath(path) for path in arguments.replace}
    unused = set(replacements) - {os.path.basename(path) for path in files}
    if unused:
        result("inputs", False, "no RTL file of the name " + ", ".join(sorted(unused)))
        return close()
    files = [replacements.get(os.path.basename(path), path) for path in files]
    for name in replacements:
        print("note: %s stands in for rtl/%s" % (os.path.relpath(replacements[name], ROOT), name))
    if level == "bluetail_prach":
        files = ["tb/sample_link_stimulus.sv", "views/sample_link_phy_model.v"] + files
    libraries = [os.path.join(KIT, "sg13g2_sram", "verilog", name) for name in SRAM_MODELS]
    libraries += [os.path.join(KIT, "sg13g2_stdcell", "verilog", name) for name in ("sg13g2_udp.v", "sg13g2_stdcell.v")]
    bench = "scripts/xcheck/xcheck_%s_tb.sv" % level
    command_file = os.path.join(work, "sim.f")
    with open(command_file, "w") as handle:
        handle.write("+define+FUNCTIONAL\n")
        handle.write("".join("-v %s\n" % path for path in libraries))
        handle.write("".join("%s\n" % path for path in files + [bench]))

    # SIMULATE
    def pin_threads():
        allowed = sorted(os.sched_getaffinity(0))
        start = os.getpid() % len(allowed)
        os.sched_setaffinity(0, [allowed[(start + index) % len(allowed)] for index in range(min(arguments.threads, len(allowed)))])

    command = simulator + ["-f", command_file] + (["+stim=" + CASE] if level == "bluetail_prach" else [])
    try:
        run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=TIMEOUT, preexec_fn=pin_threads)
        output = run.stdout + run.stderr
        status = run.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode() + "\ntimed out after %d s\n" % TIMEOUT
        status = -1
    log_path = os.path.join(work, "sim.log")
    with open(log_path, "w") as handle:
        handle.write(output)
    done = re.search(r"^XCHECK done (.*)$", output, re.M)
    errors = re.findall(r"^XCHECK error (.*)$", output, re.M)
    result("simulation", status == 0 and done is not None and not errors,
           "; ".join(errors) or (done.group(1) if done else "no closing line, exit %d" % status)
           + ", log %s" % os.path.relpath(log_path, ROOT))

    # OUTPUTS
    # A control output fails if it is unknown at the report or was unknown
    # at any falling edge since the reset was released. Data outputs are
    # listed only.
    phases = []
    for phase, name, state, first in re.findall(r"^XCHECK (\w+) control (\S+) now (\w+) first_unknown_ns (\S+)", output, re.M):
        if phase not in phases:
            phases.append(phase)
        since = float(first)
        problems = []
        if state != "known":
            problems.append("unknown now")
        if since >= 0.0:
            problems.append("unknown from %.1f ns" % since)
        result("%s after %s" % (name, phase), not problems, ", ".join(problems) or "known since the reset release")
    for phase, name, state in re.findall(r"^XCHECK (\w+) data (\S+) now (\w+)", output, re.M):
        if state != "known":
            print("note: data output %s unknown after %s" % (name, phase))
    if phases != ["reset", "traffic"]:
        result("phases", False, "reports seen: %s" % (", ".join(phases) or "none"))
    return close()


if __name__ == "__main__":
    sys.exit(main())
