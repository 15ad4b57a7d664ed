include = ["signoff/bluetail_prach.limits.toml", "signoff/corners.toml"]
design = "build/eco/source/design.json"

[files]
synth = "build/bluetail_prach/synth/bluetail_prach.v"
def = "build/bluetail_prach/layout/final.def"
gds = "build/bluetail_prach/layout/final.gds"

# The merged top holds the four partitions' layouts, about 80,000 cells
# flat, so its decks run the kit's main rules as at a release. The extra
# rules run in each partition's own sign-off.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/bluetail_prach.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bluetail_prach.shift.sdc"]

# Ports that the specification gives no budget: reset, test and scan ports,
# the clocks' drivers, and every port in shift mode.
[[timing.port]]
name = ["*"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.analog_port]]
name = ["lane_rxp*", "lane_rxn*"]
reason = "the serial lanes run from their pads straight to the PHY's receivers, which have no timing arcs"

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

[[macro]]
name = "sample_link_phy"
lef = "views/sample_link_phy.lef"
lib = { slow = "views/sample_link_phy_slow*.lib", typical = "views/sample_link_phy_typ*.lib", fast = "views/sample_link_phy_fast*.lib" }
model = ["tb/sample_link_stimulus.sv", "views/sample_link_phy_model.v"]

[[macro]]
name = "prach_antenna"
lef = "build/prach_antenna/layout/prach_antenna.lef"
gds = "build/prach_antenna/layout/final.gds"
lib = { slow = "build/prach_antenna/layout/prach_antenna_slow.lib", typical = "build/prach_antenna/layout/prach_antenna_typ.lib", fast = "build/prach_antenna/layout/prach_antenna_fast.lib" }

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]", "hburst[0]", "hburst[1]", "hburst[2]", "hprot[0]", "hprot[1]", "hprot[2]", "hprot[3]"]
reason = "the slave takes word transfers only and ignores the byte address, bursts and protection; a transfer is taken on htrans[1] alone"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asserted at once and released through the two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "test_mode takes the pin's reset past the synchronizer to every flop while scan shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request_register"]
reason = "the request level of the four-phase handshake, synchronized in the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.acknowledge_register", "u_register_file.ready"]
reason = "the acknowledge level and the core's ready level, synchronized on the AHB-Lite side"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.address_register", "u_ahb_slave.write_register", "u_ahb_slave.write_data_register"]
reason = "held in unreset registers from before the request rises until the acknowledge has come back"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.response"]
reason = "held stable while the acknowledge is high"
