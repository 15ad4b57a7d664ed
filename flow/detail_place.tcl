source flow/settings.tcl

read_db $::env(FLOW_IN)
foreach library $liberty_files {
    read_liberty $library
}
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# REPAIR
estimate_parasitics -placement
repair_design

# CLOCK GATES
# The placer leaves clock nets out, so a gate lands beside the source of its
# enable, which at the top can lie millimetres from the registers that it
# drives. The tree then reaches that gate early and holds every other
# register back to balance it. Where the settings ask for it, each gate is
# moved to the middle of the cells that it drives before legalization.
if {$gates_at_loads} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set gate_names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            lappend gate_names [$inst getName]
        }
    }
    foreach name [lsort $gate_names] {
        set gate [$block findInst $name]
        set x 0
        set y 0
        set loads 0
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            set load [$iterm getInst]
            if {[$load getName] eq $name} {
                continue
            }
            set box [$load getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
            incr loads
        }
        lassign [$gate getLocation] old_x old_y
        set new_x [expr {$x / $loads}]
        set new_y [expr {$y / $loads}]
        $gate setLocation $new_x $new_y
        puts [format "clock gate %s: %d loads, moved %.1f um" $name $loads \
            [expr {hypot($new_x - $old_x, $new_y - $old_y) / $dbu}]]
    }
}

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_design_area

write_db $out.odb
write_def $out.def
write_verilog $out.v
