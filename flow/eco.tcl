source flow/settings.tcl

read_db $::env(FLOW_IN)
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/top_constraints.tcl
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# VIOLATIONS
# The routed database is timed with extracted wires. Setup must keep the
# closing margin, hold the flow's hold margin, and the design rules are
# read from the check report, one line a violated pin.
set_extraction_rules_file $platform/IHP_rcx_patterns.rules
extract_parasitics -for_timing

proc rule_violations {} {
    set count 0
    foreach timing_corner {slow fast} {
        sta::with_output_to_variable report {
            report_check_types -corner $timing_corner -max_slew -max_capacitance -violators
        }
        foreach line [split $report "\n"] {
            if {[regexp {\(VIOLATED\)} $line]} {
                incr count
            }
        }
    }
    return $count
}

set eco_hold_margin $hold_margin
if {[info exists ::env(FLOW_ECO_HOLD_MARGIN)]} {
    set eco_hold_margin $::env(FLOW_ECO_HOLD_MARGIN)
}
set setup_before [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold_before [expr {[sta::worst_slack_cmd min] * 1e9}]
set rules_before [rule_violations]
puts "eco: before, setup [format %.3f $setup_before] ns, hold [format %.3f $hold_before] ns, $rules_before rule violations"

# REROUTE
# The new cells are placed among the old ones, which keep their places, and
# only the nets of new, resized or moved cells lose their wires before the
# incremental route.
proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $state
}

proc reroute_changes {before} {
    global fill_cells signal_layers out
    set block [ord::get_db_block]
    set unchanged {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] eq "PLACED"} {
            lappend unchanged $inst
        }
    }
    foreach inst $unchanged {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $unchanged {
        $inst setPlacementStatus PLACED
    }

    set touched_nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched_nets [$net getName] $net
            }
        }
    }
    foreach net [dict values $touched_nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [dict size $touched_nets] nets rerouted"
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect

    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -output_drc $out.drc.rpt -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -verbose 1
    check_antennas -report_file $out.antenna.rpt
    global_connect
}

# REPAIR
# Only a database with a violation is changed.
if {$setup_before < $setup_margin || $hold_before < $eco_hold_margin || $rules_before > 0} {
    set before [cell_state]
    remove_fillers
    global_route -start_incremental
    repair_design -slew_margin $limit_margin -cap_margin $limit_margin
    repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $eco_hold_margin
    reroute_changes $before
    extract_parasitics -for_timing
} else {
    puts "eco: no violation, the routed database is kept"
}

# LONG NETS
# The router's extractor read a 3.6 mm two-pin net of the grade's top,
# driven by one buffer, at 0.88 ns of slew where sign-off's extraction read
# 2.68 ns, and the repair does not cut a routed net for length. The design
# rules are therefore read again on OpenROAD's extraction of the written
# DEF, as the finish stage and sign-off read them, and a net whose load
# breaks the slew limit there and lies further from its driver than the
# repeater spacing gets repeaters at even steps along its path.
source flow/extraction.tcl

proc pin_point {iterm} {
    lassign [center_of [$iterm getInst]] x y
    list $x $y
}

proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set long_loads {}
foreach timing_corner {slow fast} {
    sta::with_output_to_variable report {
        report_check_types -corner $timing_corner -max_slew -violators
    }
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin_name] && $pin_name ni $long_loads} {
            lappend long_loads $pin_name
        }
    }
}

set spacing [expr {round($repeater_spacing * [$block getDbUnitsPerMicron])}]
set repeated {}
foreach pin_name $long_loads {
    set load [$block findITerm $pin_name]
    if {$load eq "NULL" || ![$load isInputSignal]} {
        continue
    }
    set driver NULL
    foreach iterm [[$load getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL"} {
        continue
    }
    lassign [pin_point $driver] driver_x driver_y
    lassign [pin_point $load] load_x load_y
    set length [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
    set count [expr {int(ceil(double($length) / $spacing)) - 1}]
    if {$count < 1} {
        continue
    }
    lappend repeated [list $pin_name $count]
}

if {[llength $repeated] > 0} {
    set before [cell_state]
    remove_fillers
    global_route -start_incremental
    foreach entry $repeated {
        lassign $entry pin_name count
        set load [$block findITerm $pin_name]
        foreach iterm [[$load getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        lassign [pin_point $driver] driver_x driver_y
        lassign [pin_point $load] load_x load_y
        # Along the path, first across and then up or down, from the load back
        set across [expr {abs($load_x - $driver_x)}]
        set length [expr {$across + abs($load_y - $driver_y)}]
        set load_pin $pin_name
        for {set step $count} {$step >= 1} {incr step -1} {
            set distance [expr {double($length) * $step / ($count + 1)}]
            if {$distance <= $across} {
                set x [expr {$driver_x + ($load_x >= $driver_x ? 1 : -1) * $distance}]
                set y $driver_y
            } else {
                set x $load_x
                set y [expr {$driver_y + ($load_y >= $driver_y ? 1 : -1) * ($distance - $across)}]
            }
            set dbu [$block getDbUnitsPerMicron]
            set repeater [insert_buffer -buffer_cell $repeater_cell -load_pins [get_pins $load_pin] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name long_net_repeater -net_name long_net]
            set load_pin [$repeater getName]/A
        }
        puts "eco: $count repeaters before $pin_name over [format %.0f [expr {$length / double([$block getDbUnitsPerMicron])}]] um"
    }
    reroute_changes $before
    source flow/extraction.tcl
} else {
    puts "eco: no long net breaks the slew limit"
}

# REPORTS
set setup_after [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold_after [expr {[sta::worst_slack_cmd min] * 1e9}]
puts "eco: after, setup [format %.3f $setup_after] ns, hold [format %.3f $hold_after] ns, [rule_violations] rule violations"
report_tns -max
report_tns -min
foreach timing_corner {slow fast} {
    report_check_types -corner $timing_corner -max_delay -min_delay -recovery -removal \
        -max_slew -max_capacitance -max_fanout
}

write_db $out.odb
write_def $out.def
