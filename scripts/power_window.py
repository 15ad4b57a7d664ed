"""Write a sign-off configuration that measures power over whole slots.

The window runs from the first slot marker of the workload run to the end
of its last slot, 14,400 cycles after that slot's marker. With --back-to-back
it ends with the last slot of the first series whose markers follow one
another at 14,400 cycles, so that it holds no pause between slots. The markers and
the clock period are read from the workload's log in a whole sign-off run
of the same level. The testbench's clock starts low, so edge N rises at
(N - 0.5) periods. A hardened block counts at the figure of its own
windowed run (--block NAME=RUN).
"""
import argparse
import json
import os
import re
import sys

SLOT_CYCLES = 14400


def fail(message):
    sys.exit(f"power_window: {message}")


parser = argparse.ArgumentParser()
parser.add_argument("config", help="the level's sign-off configuration")
parser.add_argument("run", help="that level's whole sign-off run")
parser.add_argument("output", help="the configuration to write")
parser.add_argument("--block", action="append", default=[])
parser.add_argument("--back-to-back", action="store_true")
args = parser.parse_args()

log = os.path.join(args.run, "activity", "run.log")
if not os.path.isfile(log):
    fail(f"{log} is missing")
markers = {}
period = None
passed = False
for line in open(log):
    match = re.match(r"slot (\d+): marker at cycle (\d+), repetition_cycles (\d+)$", line.strip())
    if match:
        markers[int(match.group(1))] = int(match.group(2))
    match = re.match(r"SIGNOFF clock clk_core (\S+) (\d+)$", line.strip())
    if match:
        period = float(match.group(1))
    if line.strip() == "BENCH PASS":
        passed = True
if not passed:
    fail(f"{log} does not end in BENCH PASS")
if period is None:
    fail(f"{log} gives no clk_core period")
if not markers or sorted(markers) != list(range(len(markers))):
    fail(f"{log} gives no complete list of slot markers")

count = len(markers)
if args.back_to_back:
    count = 1
    while count < len(markers) and markers[count] - markers[count - 1] == SLOT_CYCLES:
        count += 1
first = markers[0]
last = markers[count - 1] + SLOT_CYCLES
from_ns = (first - 0.5) * period
to_ns = (last - 0.5) * period

lines = [f'include = ["{args.config}"]', "", "[power]",
         f"from_ns = {from_ns:.3f}", f"to_ns = {to_ns:.3f}"]
for entry in args.block:
    name, _, run = entry.partition("=")
    report = os.path.join(run, "report.json")
    if not os.path.isfile(report):
        fail(f"{report} is missing")
    figures = json.load(open(report)).get("figures", {})
    if "power_mw" not in figures:
        fail(f"{report} has no power_mw")
    lines.append(f"macro_mw.{name} = {figures['power_mw']:.4f}")
os.makedirs(os.path.dirname(args.output) or ".", exist_ok=True)
with open(args.output, "w") as output:
    output.write("\n".join(lines) + "\n")
print(f"slots 0 to {count - 1}: edges {first} to {last} of the workload, "
      f"{from_ns:.3f} to {to_ns:.3f} ns at {period:.3f} ns")
