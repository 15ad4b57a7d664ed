set block [ord::get_db_block]
set nand [$block findInst spare_3_nand_0]
set inverter [$block findInst spare_3_inverter_0]

# NAND INPUT TO THE HIGH TIE
[$nand findITerm B] disconnect
[$nand findITerm B] connect [$block findNet spare_3_tiehi_net]

# NAND OUTPUT INTO THE INVERTER
# The inverter's output stays open, so the change reaches no live net.
set link [odb::dbNet_create $block spare_3_nand_0_y]
[$nand findITerm Y] connect $link
[$inverter findITerm A] disconnect
[$inverter findITerm A] connect $link
