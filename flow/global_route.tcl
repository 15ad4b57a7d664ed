source flow/settings.tcl

read_db $::env(FLOW_IN)
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/top_constraints.tcl
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# PORT DIODES
# The block's abstract carries no antenna areas, so the wires that the top
# brings to its inputs are protected here by a diode beside each input pin.
set diode_master [[ord::get_db] findMaster $diode_cell]
set diodes 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]
            || [llength [$net getITerms]] == 0} {
        continue
    }
    set name [string map {[ _ ] {}} [$bterm getName]]
    set diode [odb::dbInst_create $block $diode_master "port_diode_$name"]
    [$diode findITerm A] connect $net
    set box [$bterm getBBox]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    incr diodes
}
puts "global_route: $diodes port diodes"

# PARTITION DIODES
# The router judges wires across a partition's edge by its abstract alone,
# and the deck sees the partition's own wires joined to them in the merged
# GDS. At the top every partition input therefore gets a diode beside its
# pin, and every gate that a partition drives gets one beside its input.
# Their names keep only letters, digits and underscores, because the names
# of the loads hold characters that parasitics files escape.
if {$level eq "bluetail_prach"} {
    set diodes 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "prach_antenna"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            if {[$iterm isInputSignal]} {
                set name [regsub -all {[^A-Za-z0-9]+} [$inst getName]_[[$iterm getMTerm] getName] _]
                set box [$iterm getBBox]
                set places [list [list $name [$box xMin] [$box yMin]]]
            } elseif {[$iterm isOutputSignal]} {
                set places {}
                foreach load [$net getITerms] {
                    set load_inst [$load getInst]
                    if {![$load isInputSignal] || [[$load_inst getMaster] isBlock]} {
                        continue
                    }
                    set name [regsub -all {[^A-Za-z0-9]+} [$load_inst getName]_[[$load getMTerm] getName] _]
                    lassign [$load_inst getLocation] x y
                    lappend places [list $name $x $y]
                }
            } else {
                continue
            }
            foreach place $places {
                lassign $place name x y
                set diode [odb::dbInst_create $block $diode_master "partition_diode_$name"]
                [$diode findITerm A] connect $net
                $diode setLocation $x $y
                $diode setPlacementStatus PLACED
                incr diodes
            }
        }
    }
    puts "global_route: $diodes partition diodes"
}
detailed_placement
global_connect

# GLOBAL ROUTE
# Metal2 and Metal3 keep most of their room free for the detailed router,
# which spends most of its time where the lower layers are crowded.
set_routing_layers -signal $signal_layers
if {$level eq "bluetail_prach"} {
    # The partition stages fill their boxes in the edge channels, where
    # Metal2 and Metal4 carry the buses up to the band. The top's rows are
    # otherwise sparse, so both keep more of their tracks for global
    # routing there.
    set route_layer_adjustments {Metal2 0.3 Metal3 0.5 Metal4 0.05 Metal5 0.15}
}
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out.congestion.rpt -verbose

# REPAIR
# Sign-off's extraction reads the top's long channel wires up to 13%
# slower than these estimates, so the top's repair takes three times the
# common margin.
if {$level eq "bluetail_prach"} {
    set limit_margin [expr {3 * $limit_margin}]
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
repair_timing -setup -hold -hold_margin $hold_margin
if {$level eq "bluetail_prach"} {
    # Hold repair at the top turns some long-wire buffers into delay cells,
    # and sign-off read such a net in the band at 1.12 ns where this
    # estimate gave 0.41 ns. The design rules are therefore repaired again
    # against a slew limit of 0.4 ns, which holds for the rest of this
    # stage only, and hold after them.
    set_max_transition 0.4 [current_design]
    repair_design -cap_margin $limit_margin
    repair_timing -hold -hold_margin $hold_margin
}

# BUFFER CHAINS
# The repeated repairs leave buffers that drive a single buffer a few
# microns away, which only add delay (up to eight in a row on the reset
# tree). They are removed and the design rules and timing repaired again.
set chained {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [llength [$input getBTerms]] > 0 || [llength [$input getITerms]] != 2} {
        continue
    }
    # A buffer that drives a cell kept by dont_touch cannot be removed.
    set kept_load 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] isDoNotTouch]} {
            set kept_load 1
        }
    }
    if {$kept_load} {
        continue
    }
    # A gated top's tree is deeper and balanced across its gates, and
    # taking out its repeaters on the long channel branches left those
    # registers up to 0.5 ns early, so its clock nets keep every buffer.
    if {$keep_clock_repeaters && [$input getSigType] eq "CLOCK"} {
        continue
    }
    foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    lassign [$inst getLocation] x y
    lassign [$driver getLocation] driver_x driver_y
    if {[string match sg13g2_buf_* [[$driver getMaster] getName]] && ![$driver isDoNotTouch]
            && abs($x - $driver_x) + abs($y - $driver_y) < $chain_reach * [$block getDbUnitsPerMicron]} {
        lappend chained [$inst getName]
    }
}
puts "global_route: [llength $chained] chained buffers removed"
if {[llength $chained] > 0} {
    remove_buffers {*}$chained
    repair_design -slew_margin $limit_margin -cap_margin $limit_margin
    repair_timing -setup -hold -hold_margin $hold_margin
}
detailed_placement
global_route -end_incremental

# ANTENNAS
repair_antennas $diode_cell -ratio_margin $antenna_margin
global_connect
check_antennas -report_file $out.antenna.rpt
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
foreach timing_corner {slow fast} {
    report_check_types -corner $timing_corner -max_delay -min_delay -recovery -removal \
        -max_slew -max_capacitance -max_fanout
}
report_design_area

write_db $out.odb
write_def $out.def
