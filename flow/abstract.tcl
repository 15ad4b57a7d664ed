source flow/settings.tcl

read_db $::env(FLOW_IN)
foreach library $liberty_files {
    read_liberty $library
}

# PARASITICS
# The corner's own RC from the finish stage. It is read before the SDC, so
# that the port delays count from the mean arrival on routed clocks, and
# again after it, because a load that the SDC sets is timed wrongly until
# then.
read_spef $::env(FLOW_SPEF)

# CONSTRAINTS
# The view is read behind the next level's own drivers, so the SDC is read
# without its set_driving_cell lines, which would count the slow buffer into
# every input arc and into the clock pin's arcs at every corner.
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell
if {$level eq "bluetail_prach"} {
    source flow/top_constraints.tcl
}

read_spef $::env(FLOW_SPEF)

# VIEWS
# One corner a session, so that no view takes another corner's delays.
write_timing_model -library_name ${level}_$corner -cell_name $level ${out}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out.lef
}

# The top's arcs run through the partitions' and the PHY's own timing
# models, so the file says that they are estimates.
if {$level eq "bluetail_prach"} {
    set library_file [open ${out}_$corner.lib r]
    set library_text [read $library_file]
    close $library_file
    set note "comment : \"Arcs through prach_antenna and sample_link_phy rest on their timing models\
        (prach_antenna_$corner, sample_link_phy_[dict get $corner_names $corner]) and are estimates.\" ;"
    if {![regsub {comment *: *"[^"]*" *;} $library_text $note library_text]} {
        regsub {(library *\([^)]*\) *\{\n)} $library_text "\\1  $note\n" library_text
    }
    set library_file [open ${out}_$corner.lib w]
    puts -nonewline $library_file $library_text
    close $library_file
}
