# ENVIRONMENT
set level $::env(FLOW_LEVEL)
set threads 4
if {[info exists ::env(FLOW_THREADS)]} {
    set threads $::env(FLOW_THREADS)
}
set_thread_count $threads

if {[info exists ::env(FLOW_OUT)]} {
    set out $::env(FLOW_OUT)
    file mkdir [file dirname $out]
}

# KIT
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set corner slow
if {[info exists ::env(FLOW_CORNER)]} {
    set corner $::env(FLOW_CORNER)
}

# BLOCK VIEWS
set phy_lef views/sample_link_phy.lef
set abstract_dir build/prach_antenna/layout
if {[info exists ::env(FLOW_ABSTRACT)]} {
    set abstract_dir $::env(FLOW_ABSTRACT)
}

# LIBERTY
set liberty_files [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib]
foreach master $sram_masters {
    lappend liberty_files $kit/sg13g2_sram/lib/${master}_[dict get $sram_corner_names $corner].lib
}
if {$level eq "bluetail_prach"} {
    lappend liberty_files views/sample_link_phy_[dict get $corner_names $corner].lib
    lappend liberty_files $abstract_dir/prach_antenna_$corner.lib
}

# FLOORPLAN
set target_utilization 0.52
set utilization_tolerance 0.04
set partition_aspect 1.9                ;# width over height, first estimate
set tree_and_repair_growth 0.05         ;# clock tree and repair buffers
set partition_margin 10.0               ;# die edge to core
set frozen_core {1742.40 918.54}        ;# partition core at RTL freeze, um
set macro_halo 10.0
set macro_gap 20.0
set port_span 300.0                     ;# partition pins from the north end
set partition_channel 40.0
set edge_channel 150.0                  ;# each side channel, at least
set south_channel 150.0
set die_area_limit {}                   ;# um2, where a goal sets one
set band_height 520.0
set phy_halo 25.0
set phy_free_below 110.0
set top_margin 5.0                    ;# core straps reach the PHY pins near the north edge
set coherent_stack 0                    ;# coherent RAMs side by side on the south edge
set coherent_pin_channel 0.0
set coherent_west_gap 0.0               ;# stack off the core's west edge
set site CoreSite
set row_height 3.78
set site_width 0.48

# PLACEMENT
set place_density 0.60
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set revision [expr {[info exists ::env(FLOW_REVISION)] ? $::env(FLOW_REVISION) : {}}]
# The revision's top moves each clock gate to the middle of its loads
# before legalization (flow/detail_place.tcl).
set gates_at_loads [expr {$revision eq "low_power" && $level eq "bluetail_prach"}]
set keep_reset_driver 0                 ;# repairs may replace the partitions' reset driver

# CLOCK TREE
set port_buffer sg13g2_buf_4
set clock_cluster_size 8                ;# the kit's fanout limit
set clock_skew_limit 0.25
# The top's tree takes no buf_1: a buf_1 leaf with eight sinks gave 173 ps
# of clock-pin slew at the typical corner, where sign-off allows 150 ps.
# Nor does the low-power revision's partition, whose ungated tree keeps few
# sinks far apart: a buf_1 leaf there gave 299 ps at res_data[17].
set clock_buffers [expr {$level eq "bluetail_prach" || $revision eq "low_power" ? {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} : {}}]
set hold_margin 0.1
set limit_margin 10                     ;# percent of slew and load limits

# ROUTING
set signal_layers Metal2-Metal5
set chain_reach 20.0                     ;# um, buffer to buffer
set repeater_spacing 1000.0              ;# um, on a routed net that breaks the slew limit
set repeater_cell sg13g2_buf_8
# Closing repair, ns. The repair times the router's extraction at nominal
# RC, and the finish stage and sign-off time the slow corner at max RC,
# which took 0.2 ns more off the top's worst path than off the partition's,
# so the top keeps a wider margin.
set setup_margin [expr {$level eq "bluetail_prach" ? 0.45 : 0.05}]
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# The revision's top keeps every repeater on its clock nets when chained
# buffers are removed (flow/global_route.tcl).
set keep_clock_repeaters [expr {$revision eq "low_power" && $level eq "bluetail_prach"}]
set diode_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# POWER
set phy_lead_via first                  ;# crossing via that joins each PHY lead to the grid
if {$level eq "prach_antenna"} {
    set supply_layers {TopMetal1}
    set grid_layers {Metal1 Metal5 TopMetal1}
} else {
    set supply_layers {TopMetal1 TopMetal2}
    set grid_layers {Metal1 TopMetal1 TopMetal2}
}

# SCAN
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_excluded {*reset_synchronizer*}   ;# kept out of scan
set spare_pattern {spare_*}                 ;# spare cells, never stitched
set synchronizer_flops {*first_stage*}       ;# never the last of a chain
set scan_chain_limit 1200
set scan_chain_count [expr {$level eq "prach_antenna" ? 4 : 5}]
set scan_chain_first [expr {$level eq "prach_antenna" ? 0 : 16}]
set scan_enable_fanout 8
set scan_buffer sg13g2_buf_4

# DERIVATIVE
# The compact derivative changes only these settings, by stage.
if {$revision eq "compact"} {
    source flow/compact.tcl
}
