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

# REPAIR
# Only a database with a violation is changed. The new cells are placed
# among the old ones, which keep their places, and only the nets that the
# repair touched lose their wires before the incremental route.
if {$setup_before < $setup_margin || $hold_before < $eco_hold_margin || $rules_before > 0} {
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    remove_fillers
    global_route -start_incremental
    repair_design -slew_margin $limit_margin -cap_margin $limit_margin
    repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $eco_hold_margin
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

    # Nets of new, resized or moved cells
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
    set touched [dict size $touched_nets]
    puts "eco: $touched nets rerouted"
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect

    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -output_drc $out.drc.rpt -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -verbose 1
    check_antennas -report_file $out.antenna.rpt
    global_connect
    extract_parasitics -for_timing
} else {
    puts "eco: no violation, the routed database is kept"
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
