include = ["signoff/prach_antenna_compact.limits.toml", "signoff/corners.toml"]
design = "build/compact/source/designs/prach_antenna.json"

[files]
synth = "build/prach_antenna_compact/synth/prach_antenna.v"
def = "build/prach_antenna_compact/layout/final.def"
gds = "build/prach_antenna_compact/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prach_antenna_compact.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prach_antenna_compact.shift.sdc"]

# The compact derivative. Port budgets, derived again from flat timing of
# the derivative's first routed pair (doc/plan.rst, Compact derivative): the
# time used outside the partition plus 0.5 ns for setup, and a hold window
# of 0.3 ns on each side of the mean clock edge. The reset's hold budget is
# what the top's reset tree delivers at the fast corner less the margin, so
# the default entry takes the reset's hold budget and every other input
# names its own. Scan and test ports keep 55% of the period (4.774 ns).
[[timing.port]]
name = ["*"]
input_ns = [0.7, 1.0]
output_ns = [-0.3, 1.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["lane_data*", "lane_valid"]
input_ns = [-0.3, 1.6]

[[timing.port]]
name = ["coef_data*", "coef_valid"]
input_ns = [-0.3, 2.0]

[[timing.port]]
name = ["seq_cmd*"]
input_ns = [-0.3, 1.4]

[[timing.port]]
name = ["res_data*", "res_valid", "res_kind"]
output_ns = [-0.3, 2.4]

[[timing.port]]
name = ["sts_busy", "sts_saturated"]
output_ns = [-0.3, 1.3]

[[timing.port]]
name = ["rst_core_n"]
input_ns = [0.7, 5.1]

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*"]
input_ns = [-0.3, 4.774]

[[timing.port]]
name = ["scan_out*"]
output_ns = [-0.3, 4.774]

# The layout is built from the kit's own views in $PDK_ROOT, whose via rules
# differ from the flow platform's copy.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
gds = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"]
netlist = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds"

# The partition is tested where it stands in the top's testbench. The PHY
# is not placed in the partition, but sign-off reads every macro's views.
[[macro]]
name = "sample_link_phy"
lef = "views/sample_link_phy.lef"
lib = { slow = "views/sample_link_phy_slow*.lib", typical = "views/sample_link_phy_typ*.lib", fast = "views/sample_link_phy_fast*.lib" }
model = ["tb/sample_link_stimulus.sv", "views/sample_link_phy_model.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
