import filecmp
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

eco_dir, grade_dir, suffix = sys.argv[1], sys.argv[2], sys.argv[3]
period, bench_period = float(sys.argv[4]), float(sys.argv[5])
units_dir = sys.argv[6]
patches = sys.argv[7:]

# COPY
# The copy is written to a scratch folder first, and only files whose
# content changed replace those of an earlier copy, so that their dates
# start no new synthesis.
scratch = tempfile.mkdtemp(prefix="grade_source_")
out_dir = scratch
os.makedirs(os.path.join(out_dir, "designs"))
for folder in ("rtl", "tb", "model"):
    shutil.copytree(os.path.join(eco_dir, folder), os.path.join(out_dir, folder))

# PATCHES
for patch in patches:
    with open(patch) as text:
        touched = [line.split()[1] for line in text if line.startswith("+++ ")]
    outside = [name for name in touched if not name.startswith("b/rtl/")]
    if outside:
        sys.exit(f"grade/sources.py: {patch} changes files outside rtl/: {outside}")
    print(f"applying {patch}")
    with open(patch) as text:
        subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-r", "-", "-d", out_dir],
                       stdin=text, check=True)


# UNITS
# A revision's own units are whole RTL files that replace the release's
# file of the same name, or add a module. A new module joins the file list
# of each level whose files instantiate it.
units = sorted(name for name in os.listdir(units_dir) if name.endswith(".v")) if os.path.isdir(units_dir) else []
added = []
for name in units:
    target = os.path.join(out_dir, "rtl", name)
    if not os.path.exists(target):
        added.append(name)
    print(f"taking {units_dir}/{name}")
    shutil.copy(os.path.join(units_dir, name), target)


def in_copy(name):
    for prefix in (eco_dir.rstrip("/") + "/", ""):
        if name.startswith(prefix) and os.path.exists(os.path.join(out_dir, name[len(prefix):])):
            return os.path.join(grade_dir, name[len(prefix):])
    return name


def instantiates(files, module):
    pattern = re.compile(r"^\s*" + module + r"\s+(#\s*\(|\w+\s*\()", re.M)
    for name in files:
        with open(os.path.join(out_dir, "rtl", os.path.basename(name))) as text:
            if pattern.search(text.read()):
                return True
    return False


def graded(design, level):
    files = list(design["files"])
    for name in added:
        if instantiates(files, name[:-2]):
            files.insert(len(files) - 1, "rtl/" + name)
    design["files"] = [in_copy(name) for name in files]
    design["bench"]["files"] = [in_copy(name) for name in design["bench"]["files"]]
    design["model"] = in_copy(design["model"])
    for clock in design["clocks"]:
        if clock["port"] == "clk_core":
            clock["period_ns"] = bench_period
            clock["target_ns"] = period
    design["flow"]["sdc"] = [f"constraints/{level}_{suffix}.func.sdc"]
    return design


# DESIGN DESCRIPTIONS
# The partition's bench runs release 1.1's test list, as the top's does.
top = json.load(open(os.path.join(eco_dir, "design.json")))
partition = json.load(open("designs/prach_antenna.json"))
partition["bench"]["plusargs"] = list(top["bench"]["plusargs"])
for design, level, path in ((top, "bluetail_prach", "design.json"),
                            (partition, "prach_antenna", "designs/prach_antenna.json")):
    with open(os.path.join(out_dir, path), "w") as output:
        json.dump(graded(design, level), output, indent=2)
        output.write("\n")

# UPDATE
for folder, _, names in os.walk(scratch):
    for name in names:
        source = os.path.join(folder, name)
        target = os.path.join(grade_dir, os.path.relpath(source, scratch))
        if not os.path.exists(target) or not filecmp.cmp(source, target, shallow=False):
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copy2(source, target)
for folder, _, names in os.walk(grade_dir):
    for name in names:
        target = os.path.join(folder, name)
        if not os.path.exists(os.path.join(scratch, os.path.relpath(target, grade_dir))):
            os.remove(target)
shutil.rmtree(scratch)
