"""Write the 122.88 MHz grade's copy of the sources.

The grade builds from release 1.1's patched copy of the frozen sources
(make eco-sources). This script copies its rtl/, tb/ and model/ folders
into the grade's source folder, applies the grade's own RTL patches there,
and writes both levels' design descriptions with every source file in the
copy and the grade's clk_core period. A grade patch may change RTL only:
the testbench, the model and the test cases stay release 1.1's.

    python3 grade/sources.py ECO_SOURCE_DIR OUT_DIR PERIOD_NS [PATCH ...]
"""
import json
import os
import shutil
import subprocess
import sys

eco_dir, out_dir, period = sys.argv[1], sys.argv[2], float(sys.argv[3])
patches = sys.argv[4:]

# COPY
shutil.rmtree(out_dir, ignore_errors=True)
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


def in_copy(name):
    """A source file's name in the grade's copy, where the copy holds it."""
    for prefix in (eco_dir.rstrip("/") + "/", ""):
        if name.startswith(prefix) and os.path.exists(os.path.join(out_dir, name[len(prefix):])):
            return os.path.join(out_dir, name[len(prefix):])
    return name


def graded(design, level):
    design["files"] = [in_copy(name) for name in design["files"]]
    design["bench"]["files"] = [in_copy(name) for name in design["bench"]["files"]]
    design["model"] = in_copy(design["model"])
    for clock in design["clocks"]:
        if clock["port"] == "clk_core":
            clock["period_ns"] = period
            clock["target_ns"] = period
    design["flow"]["sdc"] = [f"constraints/{level}_122.func.sdc"]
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
