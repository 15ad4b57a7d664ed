"""Power by unit and by class from a sign-off run's power check.

Reads RUN/power/instances.tsv, the activity that the power was computed
with (RUN/activity/activity.tcl) and RUN/report.json. A hardened block's
instances read zero in the table and count at their own run's figure, so
a top's run needs the block's run too (--block NAME=RUN). Prints tables in
reStructuredText and writes every register, sorted by the share of cycles
in which its output changes, to --registers.
"""
import argparse
import collections
import json
import os
import re
import sys
import tomllib

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLASSES = ["registers", "clock tree", "SRAMs", "other logic", "blocks"]
LOW_ACTIVITY = 0.05


def fail(message):
    sys.exit(f"power_units: {message}")


def read_limits(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path, "rb") as limits:
        return tomllib.load(limits)


def read_instances(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    rows = []
    with open(path) as table:
        text = table.read()
    if not text.endswith("\n"):
        fail(f"{path} does not end with a complete line")
    lines = text.split("\n")[:-1]
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path} has no header {HEADER}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"{path}:{number}: {len(fields)} fields, not {len(HEADER)}")
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: a power that is not a number")
        rows.append((fields[0], fields[1], values[3]))
    return rows


def read_activity(path):
    # The set lines come first and the loop that applies them ends the file.
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as text:
        lines = text.read().split("\n")
    if lines[-1] != "" or lines[-2] != "}":
        fail(f"{path} does not end with its closing loop")
    for number, line in enumerate(lines[:-1], start=1):
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
        elif not activity:
            fail(f"{path}:{number}: line not understood")
        else:
            break
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def read_power(run):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    figures = json.load(open(path)).get("figures", {})
    if "power_mw" not in figures:
        fail(f"{path} has no power_mw")
    return figures["power_mw"]


def classify(name, cell, blocks):
    if cell in blocks or cell == "sample_link_phy":
        return "blocks"
    if cell.startswith("RM_IHPSG13"):
        return "SRAMs"
    if re.match(r"sg13g2_(s?dfr|sdf|df|dll|dlh)", cell):
        return "registers"
    if cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp"):
        return "clock tree"
    if re.match(r"(clkbuf|clkload|clkinv)_", name):
        return "clock tree"
    return "other logic"


def unit_of(name, kind):
    if kind == "clock tree" and "." not in name:
        return "(clock tree)"
    if "." in name:
        return name.split(".")[0]
    if name.startswith("u_"):
        return name
    return "(top level)"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a sign-off run folder, such as build/signoff/prach_antenna")
    parser.add_argument("--block", action="append", default=[], help="NAME=RUN of a hardened block")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--registers", help="file for every register, sorted by activity")
    parser.add_argument("--title", default=None)
    parser.add_argument("--goal", help="a level's limits file, whose power_mw goal the run must meet")
    args = parser.parse_args()

    rows = read_instances(os.path.join(args.run, "power", "instances.tsv"))
    activity = read_activity(os.path.join(args.run, "activity", "activity.tcl"))
    power_mw = read_power(args.run)
    blocks = {}
    for entry in args.block:
        name, _, run = entry.partition("=")
        blocks[name] = read_power(run)

    # TOTALS
    # The table with each block at its own run's figure must give the
    # run's power_mw.
    block_count = collections.Counter(cell for _, cell, _ in rows if cell in blocks)
    total_mw = sum(power for _, _, power in rows) * 1e3
    total_mw += sum(blocks[cell] * count for cell, count in block_count.items())
    if abs(total_mw - power_mw) > 0.001 * power_mw:
        fail(f"instances add up to {total_mw:.3f} mW, the run reports {power_mw:.3f} mW")
    unknown = [cell for _, cell, power in rows if cell == "prach_antenna" and cell not in blocks]
    if unknown:
        fail("the table holds a hardened block: name its run with --block")

    if args.clock not in activity:
        fail(f"no activity for the clock {args.clock}")
    cycles_per_second = activity[args.clock] / 2.0

    # CLASSES AND UNITS
    by_unit = collections.defaultdict(lambda: collections.Counter())
    registers = []
    for name, cell, power in rows:
        kind = classify(name, cell, blocks)
        power_mw_each = blocks[cell] if cell in blocks else power * 1e3
        unit = unit_of(name, kind)
        by_unit[unit][kind] += power_mw_each
        if kind == "registers":
            pins = [pin for pin in (name + ".Q", name + ".Q_N") if pin in activity]
            if not pins:
                fail(f"no activity for the output of register {name}")
            share = max(activity[pin] for pin in pins) / cycles_per_second
            registers.append((share, name, cell, power * 1e3, unit))

    title = args.title or os.path.basename(os.path.normpath(args.run))
    print(title)
    print("=" * len(title))
    print()
    print(f"Run {args.run}: power_mw {power_mw:.3f}, {len(rows)} instances, "
          f"{len(registers)} registers, clock {args.clock} at {cycles_per_second / 1e6:.2f} MHz.")
    print()

    totals = collections.Counter()
    for counts in by_unit.values():
        totals.update(counts)
    unit_rows = []
    for unit, counts in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
        total = sum(counts.values())
        if total < 0.005:
            continue
        unit_rows.append([unit] + [f"{counts[kind]:.3f}" for kind in CLASSES] + [f"{total:.3f}"])
    unit_rows.append(["total"] + [f"{totals[kind]:.3f}" for kind in CLASSES] + [f"{sum(totals.values()):.3f}"])
    print("By unit and class, mW:")
    print()
    print(table(["unit"] + CLASSES + ["total"], unit_rows))
    print()

    # REGISTER ACTIVITY
    registers.sort()
    low = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    for share, name, cell, power, unit in registers:
        entry = low[unit]
        entry[0] += 1
        entry[1] += power
        if share < LOW_ACTIVITY:
            entry[2] += 1
            entry[3] += power
    activity_rows = []
    for unit, (count, power, low_count, low_power) in sorted(low.items(), key=lambda item: -item[1][3]):
        activity_rows.append([unit, count, f"{power:.3f}", low_count, f"{low_power:.3f}"])
    all_low = [entry for entry in registers if entry[0] < LOW_ACTIVITY]
    activity_rows.append(["total", len(registers), f"{sum(entry[3] for entry in registers):.3f}",
                          len(all_low), f"{sum(entry[3] for entry in all_low):.3f}"])
    print(f"Registers by unit, and those whose output changes in fewer than {LOW_ACTIVITY:.0%} of cycles:")
    print()
    print(table(["unit", "registers", "mW", "under 5%", "mW under 5%"], activity_rows))
    print()

    if args.registers:
        with open(args.registers, "w") as output:
            output.write("changes_per_cycle\tregister\tcell\tpower_mw\tunit\n")
            for share, name, cell, power, unit in registers:
                output.write(f"{share:.6f}\t{name}\t{cell}\t{power:.6f}\t{unit}\n")

    # GOAL
    # A run over a window measures power alone, so the level's goal on
    # power_mw is judged here.
    if args.goal:
        goals = [goal for goal in read_limits(args.goal).get("goal", []) if goal.get("figure") == "power_mw"]
        if len(goals) != 1 or "max" not in goals[0]:
            fail(f"{args.goal} gives no single goal on power_mw")
        limit = goals[0]["max"]
        print(f"goal: power_mw {power_mw:.3f}, at most {limit}")
        if power_mw > limit:
            fail(f"power_mw {power_mw:.3f} misses its goal of at most {limit}")


main()
