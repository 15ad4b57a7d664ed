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
# The trial route of the first floorplan (60 um channel, stack against the
# west edge) overflowed by about 2 tracks an edge at the channel's east
# mouth and along the west end of the stack. The channel gains two rows
# from the band above the stack, and the stack stands one halo off the
# west edge.
set coherent_pin_channel 67.56
set coherent_west_gap 10.08
set edge_channel 100.0
set south_channel 60.0
set band_height 495.0
set die_area_limit [expr {$level eq "prach_antenna" ? 1300000 : 8100000}]

# PLACEMENT
# Both levels move each clock gate to the middle of its loads. Left beside
# its enable logic, a partition's gate stood 200 to 980 um from its
# registers, and those groups came 0.49 ns after the RAM clocks.
set gates_at_loads 1

# The setup repair after the tree replaced the partitions' reset driver
# with a chain of about 30 small buffers across the band and the east
# channel, and the reset then took 5.0 ns of its 4.5 ns budget outside the
# partition. The driver is kept where it was placed.
set keep_reset_driver 1

# CLOCK TREE
# The partition's tree is held to a tighter skew, because its spread from
# the RAM clocks to the gated read registers in the pin channel adds
# directly to the skew over every sink at the top.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
if {$level eq "prach_antenna"} {
    set clock_skew_limit 0.15
}

# ROUTING
# The narrower partition's port paths end 0.18 ns worse at the slow corner
# with maximum RC than in the repair at nominal RC, so its closing repair
# keeps that much more margin.
set keep_clock_repeaters [expr {$level eq "bluetail_prach"}]
if {$level eq "prach_antenna"} {
    set setup_margin 0.25
}

# POWER
# The PHY's VSS lead took the first crossing via of its net, which the grid
# had cut with two cuts where a strap only grazes a crossing, and the drop
# at the PHY came to 1.362% of the top's 1.0% share. Each lead takes the
# net's largest crossing via.
set phy_lead_via largest
