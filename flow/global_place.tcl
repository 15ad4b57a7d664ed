source flow/settings.tcl

read_db $::env(FLOW_IN)
foreach library $liberty_files {
    read_liberty $library
}
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells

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
                lappend reset_pins [list $net $x $y]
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
        lassign $place net x y
        set reset_x [expr {$reset_x + $x / [llength $reset_pins]}]
        set reset_y [expr {$reset_y + $y / [llength $reset_pins]}]
    }
    foreach iterm [[lindex $reset_pins 0 0] getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getInst] setLocation [expr {round($reset_x)}] [expr {round($reset_y)}]
        }
    }
    puts "global_place: $moved partition stage registers placed beside their pins"
}
estimate_parasitics -placement
report_worst_slack -max

write_db $out.odb
