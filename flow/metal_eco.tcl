source flow/settings.tcl

read_db $::env(FLOW_IN)
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/top_constraints.tcl
source $platform/setRC.tcl
set block [ord::get_db_block]

# START STATE
proc cell_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $places
}

proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

proc wire_shapes {block} {
    set shapes [dict create]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set box [$wire getBBox]
            dict set shapes [$net getName] [list [$wire length] [$wire getLength] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $shapes
}

proc changed_keys {before after} {
    set names {}
    foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
        if {![dict exists $before $name] || ![dict exists $after $name]
                || [dict get $before $name] ne [dict get $after $name]} {
            lappend names $name
        }
    }
    return $names
}

set cells_before [cell_places $block]
set pins_before [net_pins $block]
set wires_before [wire_shapes $block]

# PATCH
# The spares and their tie nets are dont-touch against the repair stages,
# which also bars the patch from connecting them. The flag is lifted while
# the patch runs and set again after it.
set held_cells {}
foreach inst [$block getInsts] {
    if {[string match $spare_pattern [$inst getName]] && [$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held_cells [$inst getName]
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[string match $spare_pattern [$net getName]] && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend held_nets [$net getName]
    }
}

global_route -start_incremental
puts "metal_eco: patch $::env(FLOW_PATCH)"
source $::env(FLOW_PATCH)

foreach name $held_cells {
    [$block findInst $name] setDoNotTouch 1
}
foreach name $held_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        $net setDoNotTouch 1
    }
}

# A metal-only change keeps every cell where it is. A patch that adds,
# removes, moves or resizes a cell is refused here.
set moved [changed_keys $cells_before [cell_places $block]]
if {$moved ne {}} {
    error "metal_eco: the patch changed [llength $moved] cells, first [lrange $moved 0 4]"
}

# TOUCHED NETS
set touched [changed_keys $pins_before [net_pins $block]]
if {$touched eq {}} {
    error "metal_eco: the patch changed no connection"
}
foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "metal_eco: [llength $touched] nets touched: [join $touched {, }]"
global_route -end_incremental

# DETAILED ROUTE
# The router cures antennas with metal alone and without timing, since it
# would otherwise add a diode or a repeater, which a metal-only change
# cannot take.
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $out.drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -no_timing -bridge_antennas -verbose 1
check_antennas -report_file $out.antenna.rpt

set moved [changed_keys $cells_before [cell_places $block]]
if {$moved ne {}} {
    error "metal_eco: the route changed [llength $moved] cells, first [lrange $moved 0 4]"
}

# The router may move the wires of neighbours to make way.
set rerouted [changed_keys $wires_before [wire_shapes $block]]
set neighbours [lmap name $rerouted {expr {$name in $touched ? [continue] : $name}}]
puts "metal_eco: [llength $rerouted] nets rerouted, [llength $neighbours] of them not touched by the patch"
if {$neighbours ne {}} {
    puts "metal_eco: neighbours rerouted: [join [lrange $neighbours 0 19] {, }]"
}

# TOUCHED WIRES
set longest 0
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        continue
    }
    set length [expr {[[$net getWire] getLength] / double([$block getDbUnitsPerMicron])}]
    puts "metal_eco: wire of $name [format %.1f $length] um"
    if {$length > $longest} {
        set longest $length
        set longest_name $name
    }
}
if {$longest > 0} {
    puts "metal_eco: longest touched net $longest_name, [format %.1f $longest] um"
}

# EXTRACTION
# Parasitics are read only now, because the timer refuses a connection
# that extracted parasitics of the start database lack.
source flow/extraction.tcl

# REPORTS
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
puts "metal_eco: setup [format %.3f $setup] ns, hold [format %.3f $hold] ns"
report_tns -max
report_tns -min
foreach timing_corner {slow fast} {
    report_check_types -corner $timing_corner -max_delay -min_delay -recovery -removal \
        -max_slew -max_capacitance -max_fanout
}

# HAND-OFF
write_db $out.odb
write_def $out.def
write_verilog -remove_cells $fill_cells $out.v
