import os
import re
import sys

import klayout.db as db

level = os.environ["FLOW_LEVEL"]
def_file = os.environ["FLOW_DEF"]
out = os.environ["FLOW_OUT"]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
references = os.path.join(kit, "libs.ref")
sram_masters = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]

# VIEWS
# Every path is absolute, because the reader takes relative LEF paths from
# the folder of the DEF.
lef_files = [
    os.path.join(references, "sg13g2_stdcell/lef/sg13g2_tech.lef"),
    os.path.join(references, "sg13g2_stdcell/lef/sg13g2_stdcell.lef"),
]
gds_files = [os.path.join(references, "sg13g2_stdcell/gds/sg13g2_stdcell.gds")]
for master in sram_masters:
    lef_files.append(os.path.join(references, f"sg13g2_sram/lef/{master}.lef"))
    gds_files.append(os.path.join(references, f"sg13g2_sram/gds/{master}.gds"))
kit_gds_files = list(gds_files)
# The partition's layout folder, the release's unless a grade names its own.
partition_dir = os.environ.get("FLOW_ABSTRACT", "build/prach_antenna/layout")
if level == "bluetail_prach":
    lef_files.append(os.path.abspath("views/sample_link_phy.lef"))
    lef_files.append(os.path.abspath(os.path.join(partition_dir, "prach_antenna.lef")))
    # The partition's layout is read first, so that the kit masters inside
    # it keep their names and the top's own cells and SRAMs use the same
    # cells. Read after the kit's files, its masters were renamed with a
    # suffix ($1), and the decks then checked the kit's own 1 nm offsets
    # inside a renamed SRAM.
    gds_files.insert(0, os.path.abspath(os.path.join(partition_dir, "final.gds")))
for path in lef_files + gds_files:
    if not os.path.exists(path):
        sys.exit(f"merge_gds: {path} is missing")

# READ
# Cells take their layout from the kit's GDS, never from the LEF, and the
# wires go to the layers of the kit's map.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(kit, "libs.tech/klayout/tech/sg13g2.map")
config.read_lef_with_def = False
config.lef_files = lef_files
config.macro_layout_files = gds_files
config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(def_file, options)

# CHECK
# Every master placed in the design needs shapes of its own. The PHY alone
# has no layout in this repository, and the SRAMs' inner cells are taken
# from the kit as they are, some of them empty.
top = layout.top_cells()
if len(top) != 1 or top[0].name != level:
    sys.exit(f"merge_gds: expected one top cell {level}, found {[cell.name for cell in top]}")
empty = set()
for index in top[0].each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and cell.name != "sample_link_phy":
        empty.add(cell.name)
if empty:
    sys.exit(f"merge_gds: no layout for {', '.join(sorted(empty))}")

# KIT MACROS
# A kit master that is renamed is no longer the kit's cell to the decks.
kit_masters = set()
for path in kit_gds_files:
    kit_layout = db.Layout()
    kit_layout.read(path)
    kit_masters.update(cell.name for cell in kit_layout.top_cells())
    if "stdcell" in path:
        kit_masters.update(cell.name for cell in kit_layout.each_cell())
renamed = sorted(cell.name for cell in layout.each_cell()
                 if "$" in cell.name and re.sub(r"(\$[0-9]+)+$", "", cell.name) in kit_masters)
if renamed:
    sys.exit(f"merge_gds: kit masters renamed: {', '.join(renamed[:5])}")

# The file carries no dates, so that the same layout gives the same bytes and
# a report that names the GDS by its hash stays current when it is merged
# again.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out + ".gds", options)
print(f"merge_gds: wrote {out}.gds with {len(list(top[0].each_inst()))} instances")
