source flow/settings.tcl

read_db $::env(FLOW_IN)
foreach library $liberty_files {
    read_liberty $library
}
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# PARTITION RESET
# Synthesis spreads the partitions' reset pins over the leaves of the top's
# own reset tree, where each waits behind a chain of buffers that serves
# the top's registers. The pins are taken off that tree and given a driver
# of their own, fed from the tree's root and placed at the middle of the
# four pins, and buffers of the old tree that no longer drive anything are
# removed. The routing repair then buffers the new net for its length.
proc is_tree_buffer {inst} {
    expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc remove_unloaded_buffers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_tree_buffer $driver]} {
            return
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

proc partition_reset_driver {block reset_iterms x y} {
    set net [[lindex $reset_iterms 0] getNet]
    while {[set driver [net_driver $net]] ne "NULL" && [is_tree_buffer $driver]} {
        set net [[$driver findITerm A] getNet]
    }
    set master [[ord::get_db] findMaster sg13g2_buf_16]
    set reset_driver [odb::dbInst_create $block $master partition_reset_driver]
    set reset_net [odb::dbNet_create $block partition_reset]
    [$reset_driver findITerm A] connect $net
    [$reset_driver findITerm X] connect $reset_net
    foreach iterm $reset_iterms {
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $reset_net
        remove_unloaded_buffers $old
    }
    $reset_driver setLocation $x $y
    $reset_driver setPlacementStatus PLACED
    global_connect
    return $reset_driver
}

# PLACEMENT
# Pins stay where the floorplan put them, and the placer pulls the cells
# towards them with timing in view.
global_placement -timing_driven -density $place_density

# PARTITION STAGES
# The placer leaves the top's registers at the partition ports halfway
# between the pins and the band, and the wire then eats the partitions'
# port budgets, which the top's own timing does not see. Each register
# that takes a partition output or drives a partition input is placed
# beside its pin, in the edge channel, and the driver of the partitions'
# reset at the middle of their four reset pins.
if {$level eq "bluetail_prach"} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set stage_offset [expr {round(10.0 * $dbu)}]
    set moved 0
    set reset_pins {}
    foreach partition [$block getInsts] {
        if {[[$partition getMaster] getName] ne "prach_antenna"} {
            continue
        }
        set outline [$partition getBBox]
        foreach iterm [$partition getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            set pin [$iterm getBBox]
            set x [expr {[$pin xCenter] - [$outline xMin] < [$outline xMax] - [$pin xCenter]
                ? [$outline xMin] - $stage_offset : [$outline xMax] + $stage_offset}]
            set y [$pin yCenter]
            if {[[$iterm getMTerm] getName] eq "rst_core_n"} {
                lappend reset_pins [list $iterm $x $y]
                continue
            }
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {$inst eq $partition || ![string match *dfrbp* [[$inst getMaster] getName]]} {
                    continue
                }
                if {([$iterm isOutputSignal] && [$other isInputSignal])
                        || ([$iterm isInputSignal] && [$other isOutputSignal])} {
                    $inst setLocation $x $y
                    incr moved
                }
            }
        }
    }
    set reset_x 0
    set reset_y 0
    foreach place $reset_pins {
        lassign $place iterm x y
        set reset_x [expr {$reset_x + $x / [llength $reset_pins]}]
        set reset_y [expr {$reset_y + $y / [llength $reset_pins]}]
    }
    set reset_driver [partition_reset_driver $block [lmap place $reset_pins {lindex $place 0}] \
        [expr {round($reset_x)}] [expr {round($reset_y)}]]
    if {$keep_reset_driver} {
        $reset_driver setDoNotTouch 1
    }
    puts "global_place: partitions' reset driven by [$reset_driver getName] from\
        [[[$reset_driver findITerm A] getNet] getName]"
    puts "global_place: $moved partition stage registers placed beside their pins"
}
estimate_parasitics -placement
report_worst_slack -max

write_db $out.odb
