source flow/settings.tcl

# VIEWS
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
if {$level eq "bluetail_prach"} {
    read_lef $phy_lef
    read_lef $abstract_dir/prach_antenna.lef
}
foreach library $liberty_files {
    read_liberty $library
}
read_verilog $::env(FLOW_NETLIST)
link_design $level
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AREA
# Cells are sized for their scan twins now, because the swap follows the
# floorplan and the outline must already hold them.
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_twins [$master getName]]} {
        set twin [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
        set scan_area [expr {$scan_area + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
    }
}
set planned_area [expr {($cell_area + $scan_area) * (1.0 + $tree_and_repair_growth) + $macro_area}]
puts [format "floorplan: cells %.0f um2, scan swap %.0f um2, macros %.0f um2" $cell_area $scan_area $macro_area]

proc snap {value pitch} {
    return [expr {round(ceil($value / $pitch - 1e-6)) * $pitch}]
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -index 0 -dictionary $found] {lindex $pair 1}]
}

if {$level eq "prach_antenna"} {

    # PARTITION OUTLINE
    # The transform RAMs and a column for the port logic share the north
    # edge, and the coherent RAMs the south edge.
    lassign [master_size RM_IHPSG13_2P_512x32_c2_bm_bist] transform_width transform_height
    lassign [master_size RM_IHPSG13_1P_512x64_c2_bm_bist] coherent_width coherent_height
    set core_area [expr {$planned_area / $target_utilization}]
    set core_width [expr {sqrt($core_area * $partition_aspect)}]
    set least_width [expr {max(2 * $transform_width + $macro_gap + $port_span, 2 * $coherent_width + $macro_gap + 2 * $macro_halo)}]
    set core_width [snap [expr {max($core_width, $least_width)}] $site_width]
    set core_height [snap [expr {$core_area / $core_width}] $row_height]

    # The outline was frozen with the RTL. The size derived from the cells
    # is printed beside it and no longer moves it.
    puts [format "floorplan: derived core %.2f x %.2f um, frozen core %.2f x %.2f um" \
        $core_width $core_height {*}$frozen_core]
    lassign $frozen_core core_width core_height
    set margin_x [snap $partition_margin $site_width]
    set margin_y [snap $partition_margin $row_height]
    set die_width [expr {$core_width + 2 * $margin_x}]
    set die_height [expr {$core_height + 2 * $margin_y}]
    puts [format "floorplan: partition %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
    initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
        -site $site
    set core_left $margin_x
    set core_bottom $margin_y
    set core_right [expr {$margin_x + $core_width}]
    set core_top [expr {$margin_y + $core_height}]

} else {
    # TOP OUTLINE
    # Two partitions across with the channel between them and an edge
    # channel on each side, 3:2, and the band takes what is left above.
    lassign [master_size prach_antenna] partition_width partition_height
    lassign [master_size sample_link_phy] phy_width phy_height
    set die_width [expr {2 * $partition_width + $partition_channel + 2 * $edge_channel}]
    set least_band [expr {$phy_height + $phy_halo + $phy_free_below}]
    set die_height [expr {max($die_width * 2.0 / 3.0, $south_channel + 2 * $partition_height + $partition_channel + $least_band)}]
    set die_width [snap [expr {max($die_width, $die_height * 1.5)}] $site_width]
    set die_height [snap [expr {$die_width * 2.0 / 3.0}] $row_height]
    set band [expr {$die_height - $south_channel - 2 * $partition_height - $partition_channel}]
    puts [format "floorplan: die %.2f x %.2f um, band %.2f um" $die_width $die_height $band]
    set margin_x [snap $top_margin $site_width]
    set margin_y [snap $top_margin $row_height]
    set core_width [snap [expr {$die_width - 2 * $margin_x}] $site_width]
    set core_height [snap [expr {$die_height - 2 * $margin_y - $row_height + 1e-3}] $row_height]
    initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
        -site $site
    set core_right [expr {$margin_x + $core_width}]
    set core_top [expr {$margin_y + $core_height}]
}

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

if {$level eq "prach_antenna"} {

    # TRANSFORM RAMS
    # North edge, pins facing south, pushed east so that the port logic
    # has the north-west corner.
    set x [expr {$core_right - 2 * $transform_width - $macro_gap}]
    foreach inst [macros_of RM_IHPSG13_2P_512x32_c2_bm_bist] {
        place_macro -macro_name [$inst getName] -orientation R0 -exact \
            -location [list $x [expr {$core_top - $transform_height}]]
        set x [expr {$x + $transform_width + $macro_gap}]
    }

    # COHERENT RAMS
    # South corners, flipped so that the pins face north. Stacked, the
    # lower RAM is flipped and the upper one not, so that their pins face
    # each other across the pin channel.
    if {$coherent_stack} {
        set stack_left [expr {$core_left + $coherent_west_gap}]
        set places [list [list $stack_left $core_bottom MX] \
            [list $stack_left [expr {$core_bottom + $coherent_height + $coherent_pin_channel}] R0]]
    } else {
        set places [list [list $core_left $core_bottom MX] [list [expr {$core_right - $coherent_width}] $core_bottom MX]]
    }
    foreach inst [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist] place $places {
        lassign $place x y orientation
        place_macro -macro_name [$inst getName] -orientation $orientation -exact \
            -location [list $x $y]
    }

} else {

    # PARTITIONS
    # The west pair keep their ports on the west edge and the east pair
    # are mirrored so that theirs face east.
    # Channels are rounded down to the site and row grid, and a die widened
    # for the band shares the extra width between both edge channels.
    set west [snap [expr {($die_width - 2 * $partition_width - $partition_channel) / 2.0}] $site_width]
    set east [expr {$west + $partition_width + floor($partition_channel / $site_width) * $site_width}]
    set south [snap $south_channel $row_height]
    set north [expr {$south + $partition_height + floor($partition_channel / $row_height) * $row_height}]
    set places [list $west $north R0 $east $north MY $west $south R0 $east $south MY]
    foreach inst [macros_of prach_antenna] {x y orientation} $places {
        place_macro -macro_name [$inst getName] -orientation $orientation -exact \
            -location [list $x $y]
    }

    # PHY
    # North-west corner against the north edge, lanes facing the west pins.
    # It stands 4.8 um off the west edge, so that every lane runs on a wire
    # of its own from the pin to the PHY; flush with the edge, pin and PHY
    # pin would overlap and leave the lane with no parasitics.
    set phy [lindex [macros_of sample_link_phy] 0]
    set lane_stub 4.8
    # It lies outside the core, so it is placed through the database.
    $phy setOrient R0
    $phy setLocation [expr {round($lane_stub * $dbu)}] [expr {round(($die_height - $phy_height) * $dbu)}]
    $phy setPlacementStatus FIRM
    set halo_top [expr {$die_height}]
    set halo_bottom [expr {$die_height - $phy_height - $phy_halo}]
    set halo_right [expr {$lane_stub + $phy_width + $phy_halo}]
    set blockage [odb::dbBlockage_create $block 0 [expr {round($halo_bottom * $dbu)}] \
        [expr {round($halo_right * $dbu)}] [expr {round($halo_top * $dbu)}]]

    # POWER RAMS
    # Along the north edge, pins facing south, west of the peak search and
    # the report port at the east pins.
    lassign [master_size RM_IHPSG13_1P_512x64_c2_bm_bist] power_width power_height
    set report_column 250.0
    set x [expr {$core_right - $report_column - 2 * $power_width - $macro_gap}]
    foreach inst [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist] {
        place_macro -macro_name [$inst getName] -orientation R0 -exact \
            -location [list $x [expr {$core_top - $power_height}]]
        set x [expr {$x + $power_width + $macro_gap}]
    }
}

if {$level eq "bluetail_prach"} {

    # PARTITION STAGES
    # Each partition's stage lies in the edge channel beside the partition's
    # ports. The placer keeps other cells out of these boxes, so the band
    # stage gets no box of its own over the band.
    set stage_margin [expr {round(20.0 * $dbu)}]
    set core_box [$block getCoreArea]
    foreach inst [macros_of prach_antenna] {
        regexp {([0-9]+)$} [$inst getName] -> index
        set box [$inst getBBox]
        set port_bottom [$box yMax]
        set port_top [$box yMin]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                set port_bottom [expr {min($port_bottom, [[$iterm getBBox] yMin])}]
                set port_top [expr {max($port_top, [[$iterm getBBox] yMax])}]
            }
        }
        if {[$box xCenter] < [[$block getDieArea] xCenter]} {
            set channel [list [$core_box xMin] [$box xMin]]
        } else {
            set channel [list [$box xMax] [$core_box xMax]]
        }
        set region [odb::dbRegion_create $block partition_stage_$index]
        odb::dbBox_create $region [lindex $channel 0] [expr {$port_bottom - $stage_margin}] \
            [lindex $channel 1] [expr {$port_top + $stage_margin}]
        foreach cell [$block getInsts] {
            if {[string match "u_partition_stage_$index.*" [$cell getName]]} {
                $region addInst $cell
            }
        }
    }

    # INNER CHANNELS
    # The channels between the partitions carry no cells. Left open, the
    # placer pulls the band stage and the result adder to the crossing of
    # the channels, the centre of the four stage boxes, and the buses then
    # overflow the 40 um channels. Blocked, they stay in the band and the
    # buses run up the edge channels.
    set partition_boxes [lmap inst [macros_of prach_antenna] {$inst getBBox}]
    set array_left [tcl::mathfunc::min {*}[lmap box $partition_boxes {$box xMin}]]
    set array_right [tcl::mathfunc::max {*}[lmap box $partition_boxes {$box xMax}]]
    set array_bottom [tcl::mathfunc::min {*}[lmap box $partition_boxes {$box yMin}]]
    set array_top [tcl::mathfunc::max {*}[lmap box $partition_boxes {$box yMax}]]
    set west_right [tcl::mathfunc::min {*}[lmap box $partition_boxes {$box xMax}]]
    set east_left [tcl::mathfunc::max {*}[lmap box $partition_boxes {$box xMin}]]
    set south_top [tcl::mathfunc::min {*}[lmap box $partition_boxes {$box yMax}]]
    set north_bottom [tcl::mathfunc::max {*}[lmap box $partition_boxes {$box yMin}]]
    odb::dbBlockage_create $block $west_right $array_bottom $east_left $array_top
    odb::dbBlockage_create $block $array_left $south_top $array_right $north_bottom
}

# ROWS
# The kit has no tap or end cap cells, so rows are only cut around the
# macros and the halo blockage.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ROUTING LAYERS
set_routing_layers -signal $signal_layers

# PINS
set signal_ports {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
        lappend signal_ports [$bterm getName]
    }
}
proc ports_matching {patterns} {
    upvar signal_ports signal_ports
    set found {}
    foreach pattern $patterns {
        foreach name $signal_ports {
            if {[string match $pattern $name]} {
                lappend found $name
            }
        }
    }
    return [lsort -unique $found]
}

if {$level eq "prach_antenna"} {

    # Every port on the west edge near the north end, beside the port logic.
    set span_top [expr {$core_top - $macro_halo}]
    set_io_pin_constraint -pin_names $signal_ports \
        -region left:[expr {$span_top - $port_span}]-$span_top

} else {

    # Lane pins straight across from the PHY's own lane pins.
    foreach iterm [$phy getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![string match lane_r* $name]} {
            continue
        }
        set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        set layer [[$shape getTechLayer] getName]
        set box [$iterm getBBox]
        place_pin -pin_name [[$iterm getNet] getName] -layer $layer \
            -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
            -force_to_die_boundary
    }

    # Each partition's scan pins lie on the north edge nearest its own
    # ports, the west pair's beside the PHY halo and the east pair's in the
    # corner east of the power RAMs. A partition in the south-east is then
    # about 1.7 mm from its pins rather than 3.4 mm.
    set north_start [expr {$halo_right + $macro_halo}]
    set north_end [expr {$core_right - $report_column - 2 * $power_width - $macro_gap - $macro_halo}]
    set partition_scan_span 150.0
    set west_scan {}
    set east_scan {}
    foreach inst [macros_of prach_antenna] {
        regexp {([0-9]+)$} [$inst getName] -> index
        set names {}
        for {set chain 0} {$chain < 4} {incr chain} {
            set bit [expr {4 * $index + $chain}]
            lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
        }
        if {[[$inst getBBox] xCenter] < [[$block getDieArea] xCenter]} {
            lappend west_scan {*}$names
        } else {
            lappend east_scan {*}$names
        }
    }
    set_io_pin_constraint -pin_names $west_scan \
        -region top:$north_start-[expr {$north_start + $partition_scan_span}]
    set_io_pin_constraint -pin_names $east_scan \
        -region top:[expr {$core_right - $report_column + $macro_halo}]-$core_right

    # Clocks, resets, AHB-Lite, frame, test and the top's own chains between
    # the partitions' scan pins and the power RAMs, each chain's input and
    # output side by side. Reports go on the east edge beside the report
    # port.
    set north_ports {}
    foreach name [ports_matching {clk_core rst_core_n hclk hresetn h* frm_* test_mode scan_*}] {
        if {$name ni $west_scan && $name ni $east_scan} {
            lappend north_ports $name
        }
    }
    set_io_pin_constraint -pin_names $north_ports \
        -region top:[expr {$north_start + $partition_scan_span + $macro_halo}]-$north_end
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set bit [expr {$scan_chain_first + $chain}]
        set_io_pin_constraint -pin_names [list "scan_in\[$bit\]" "scan_out\[$bit\]"] -group -order
    }
    set band_bottom [expr {$die_height - $band}]
    set_io_pin_constraint -pin_names [ports_matching {rpt_*}] \
        -region right:[expr {$band_bottom + $macro_halo}]-[expr {$die_height - $top_margin}]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2

write_db $out.odb
