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
read_def $::env(FLOW_DEF)

# GLOBAL ROUTE
# The DEF keeps no congestion map, so this session routes the placed design
# again with the stage's tracks, layers and adjustments.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
set_routing_layers -signal $signal_layers
if {$level eq "bluetail_prach"} {
    set route_layer_adjustments {Metal2 0.3 Metal3 0.5 Metal4 0.05 Metal5 0.15}
}
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose

# PICTURES
# The heat map fills only in a GUI session, and only when rebuilt after the
# route. The top is drawn at its two north corners, each 800 um square,
# where the PHY and the east pins meet the edge channels, and at each
# partition stage box. The partition is drawn whole and, with stacked
# coherent RAMs, at their shared pin channel.
gui::set_heatmap Routing rebuild
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set corner_size 800.0
if {$level eq "bluetail_prach"} {
    set views [list \
        northwest [list 0 [expr {$die_top - $corner_size}] $corner_size $die_top] \
        northeast [list [expr {$die_right - $corner_size}] [expr {$die_top - $corner_size}] $die_right $die_top]]
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            set margin 100.0
            lappend views [$region getName] [list \
                [expr {max(0.0, [$box xMin] / double($dbu) - $margin)}] [expr {max(0.0, [$box yMin] / double($dbu) - $margin)}] \
                [expr {min($die_right, [$box xMax] / double($dbu) + $margin)}] [expr {min($die_top, [$box yMax] / double($dbu) + $margin)}]]
        }
    }
} else {
    set views [list partition [list 0 0 $die_right $die_top]]
    if {$coherent_stack} {
        set boxes [lmap inst [$block getInsts] {
            expr {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]] ? [$inst getBBox] : [continue]}
        }]
        set right [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] / double($dbu)}]
        set middle [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box yMax}]] + [tcl::mathfunc::max {*}[lmap box $boxes {$box yMin}]]) / 2.0 / $dbu}]
        lappend views pin_channel [list [expr {$right - 500.0}] [expr {$middle - 150.0}] [expr {$right + 100.0}] [expr {$middle + 150.0}]]
    }
}
foreach {name area} $views {
    lassign $area left bottom right top
    save_image -area $area -resolution [expr {max($right - $left, $top - $bottom) / 1000.0}] \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        -display_option [list "Heat Maps/Routing Congestion" true] \
        $out.$name.png
}
exit
