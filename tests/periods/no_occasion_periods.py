#!/usr/bin/env python3
import argparse
import concurrent.futures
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
TIMEOUT = 600


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description of release 1.1's copy")
    parser.add_argument("--periods", nargs="+", type=float, required=True)
    parser.add_argument("--seeds", nargs="+", type=int, required=True)
    parser.add_argument("--test", default="no_occasion")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    simulator = shlex.split(os.environ.get("SIM_RUN", ""))
    if not simulator:
        print("FAIL inputs: no simulator command in SIM_RUN")
        return 1

    # SOURCES
    # The PHY runs on its simulation model, the SRAMs on the kit's.
    with open(os.path.join(ROOT, arguments.design)) as handle:
        design = json.load(handle)
    files = [path for path in design["files"] if not path.endswith("sample_link_phy.v")]
    bench = [path for path in design["bench"]["files"] if path not in design["files"]]
    libraries = [os.path.join(KIT, "sg13g2_sram", "verilog", name) for name in SRAM_MODELS]
    libraries += [os.path.join(KIT, "sg13g2_stdcell", "verilog", name) for name in ("sg13g2_udp.v", "sg13g2_stdcell.v")]
    command_file = os.path.join(arguments.work, "sim.f")
    with open(command_file, "w") as handle:
        handle.write("+define+FUNCTIONAL\n")
        handle.write("".join("-v %s\n" % path for path in libraries))
        handle.write("".join("%s\n" % path for path in
                             ["tb/sample_link_stimulus.sv", "views/sample_link_phy_model.v"] + files + bench))

    # RUNS
    def run(period, seed):
        name = "%s_%.3f_seed%d" % (arguments.test, period, seed)
        command = simulator + ["-f", command_file, "--top", design["bench"]["top"], "--seed", str(seed),
                               "+test=" + arguments.test, "+seed=%d" % seed, "+period_ns=%.3f" % period]
        try:
            finished = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=TIMEOUT)
            output = finished.stdout + finished.stderr
            status = finished.returncode
        except subprocess.TimeoutExpired as expired:
            output = (expired.stdout or b"").decode() + "\ntimed out after %d s\n" % TIMEOUT
            status = -1
        log_path = os.path.join(arguments.work, name + ".log")
        with open(log_path, "w") as handle:
            handle.write(output)
        lines = [line for line in finished.stdout.splitlines() if line.strip()] if status >= 0 else []
        passed = status == 0 and bool(lines) and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in output
        offset = re.search(r"a marker at offset (-?\d+) sets the bit", output)
        phase = re.search(r"transfers start (\d+) ps before a clk_core rising edge", output)
        failure = re.search(r"^BENCH FAIL (.*)$", output, re.M)
        detail = ("marker at offset %s sets the bit in the write's cycle, transfers %s ps before a core edge"
                  % (offset.group(1), phase.group(1)) if passed and offset and phase
                  else failure.group(1) if failure else "exit %d, no BENCH PASS" % status)
        return passed and bool(offset and phase), period, seed, detail, os.path.relpath(log_path, ROOT)

    jobs = [(period, seed) for period in arguments.periods for seed in arguments.seeds]
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        results = list(pool.map(lambda job: run(*job), jobs))
    for passed, period, seed, detail, log in results:
        print("%s %s period %.3f ns seed %d: %s (%s)" % ("PASS" if passed else "FAIL", arguments.test, period, seed, detail, log))
    failed = [result for result in results if not result[0]]
    print("%d passed, %d failed" % (len(results) - len(failed), len(failed)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
