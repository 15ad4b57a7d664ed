"""Point a patched copy of the design description at the patched sources.

The copy of design.json in the source folder names rtl/, tb/ and model/
files from the project's root. Those that the source folder holds are
renamed into it, so that the description reads the patched files.
"""
import json
import os
import sys

source_dir = sys.argv[1]
path = os.path.join(source_dir, "design.json")
design = json.load(open(path))


def patched(name):
    copy = os.path.join(source_dir, name)
    return copy if os.path.exists(copy) else name


design["files"] = [patched(name) for name in design["files"]]
design["bench"]["files"] = [patched(name) for name in design["bench"]["files"]]
design["model"] = patched(design["model"])

with open(path, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
