# FLOORPLAN
# The partition fills 70% of its core with its macros. The coherent RAMs
# are stacked in the south-west corner with their pins facing across a
# shared channel that holds their read registers, which narrows the
# partition to about 1,551 um. The top's height is then bound by the band,
# and its side channels take what 3:2 leaves of the width.
set target_utilization 0.70
set utilization_tolerance 0.02
set frozen_core {1531.20 805.14}
set coherent_stack 1
set coherent_pin_channel 60.0
set edge_channel 100.0
set south_channel 60.0
set band_height 495.0
set die_area_limit [expr {$level eq "prach_antenna" ? 1300000 : 8100000}]

# PLACEMENT
set gates_at_loads [expr {$level eq "bluetail_prach"}]

# CLOCK TREE
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# ROUTING
set keep_clock_repeaters [expr {$level eq "bluetail_prach"}]
