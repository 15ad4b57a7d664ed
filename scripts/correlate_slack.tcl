# SETTINGS
source flow/settings.tcl
set signoff_dir $::env(CORRELATE_SIGNOFF)
set database $::env(CORRELATE_DB)
set parasitics $::env(CORRELATE_SPEF)
set bound_ps $::env(CORRELATE_BOUND_PS)
set path_count 3
if {[info exists ::env(CORRELATE_PATHS)]} {
    set path_count $::env(CORRELATE_PATHS)
}
set mode func
set sdc constraints/$level.$mode.sdc
if {[info exists ::env(CORRELATE_SDC)]} {
    set sdc $::env(CORRELATE_SDC)
}
set checks {slow {setup max setup.rpt} fast {hold min hold.rpt}}

# RESULTS
set passed 0
set failed 0

proc result {ok item text} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $item: $text"
    } else {
        incr failed
        puts "FAIL $item: $text"
    }
}

proc finish {} {
    global passed failed
    puts "$passed passed, $failed failed"
    exit [expr {$failed > 0}]
}

proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# INPUTS
if {![dict exists $checks $corner]} {
    result 0 inputs "no check at the $corner corner, only at [dict keys $checks]"
    finish
}
lassign [dict get $checks $corner] check side report
set folder $signoff_dir/timing/$mode/[dict get $corner_names $corner]
set inputs [concat $folder/sta.tsv $folder/$report $database $parasitics $sdc $liberty_files]
set missing [lmap file $inputs {expr {[file isfile $file] ? [continue] : $file}}]
result [expr {$missing eq {}}] inputs "[llength $inputs] files[expr {$missing eq {} ? {} : ", missing $missing"}]"
if {$missing ne {}} {
    finish
}

# SIGN-OFF ENDPOINTS
# The worst endpoints come from the run's table of every endpoint. The least
# slack of its path report, which is sorted by path group, must be the worst
# of that table, or the two files are of different runs.
set slacks {}
foreach line [split [read_text $folder/sta.tsv] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq $side} {
        lassign $fields - - role port slack pin start
        lappend slacks [list [expr {$slack * 1000.0}] $pin $start $role]
    }
}
set slacks [lrange [lsort -real -index 0 $slacks] 0 [expr {$path_count - 1}]]
set reported [lsort -real [lmap {- slack} [regexp -all -line -inline {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} \
    [read_text $folder/$report]] {set slack}]]
set least [lindex $reported 0]
set agreed [expr {[llength $slacks] == $path_count && $least ne {} && abs($least * 1000.0 - [lindex $slacks 0 0]) < 0.1}]
result $agreed signoff_$check [format "%d endpoints from %s, worst %.1f ps, %s %s" [llength $slacks] $folder/sta.tsv \
    [lindex $slacks 0 0] $report [expr {$least eq {} ? {not understood} : "$least ns"}]]
if {!$agreed} {
    finish
}

# FLOW TIMING
# One corner a session, as in sign-off, so that the mean-arrival helper of
# the SDC picks its reference pins at this corner alone. The parasitics are
# read before the constraints, so that port delays count from the mean
# arrival on routed clocks, and again after them, because a load that the
# SDC sets is timed wrongly until then.
foreach library $liberty_files {
    read_liberty $library
}
read_db $database
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $parasitics

# COMPARISON
puts [format "%-6s %-5s %-62s %9s %9s %7s" check corner endpoint signoff flow diff]
foreach endpoint $slacks {
    lassign $endpoint signoff_slack pin_name start role
    set pin [get_pins -quiet $pin_name]
    if {$pin eq {}} {
        set pin [get_ports -quiet $pin_name]
    }
    set paths [expr {$pin eq {} ? {} : [find_timing_paths -to $pin -path_delay $side -group_path_count 1]}]
    if {$paths eq {}} {
        result 0 ${check}_$pin_name "no $side path to $pin_name at the $corner corner"
        continue
    }
    set path [lindex $paths 0]
    set flow_slack [expr {[get_property $path slack] * 1000.0}]
    set flow_start [get_full_name [get_property $path startpoint]]
    set difference [expr {$flow_slack - $signoff_slack}]
    puts [format "%-6s %-5s %-62s %9.1f %9.1f %7.1f" $check $corner $pin_name $signoff_slack $flow_slack $difference]
    result [expr {abs($difference) <= $bound_ps}] ${check}_$pin_name \
        [format "%s at %s, sign-off %.1f ps from %s, flow %.1f ps from %s, %.1f ps apart, bound %s ps" \
            $role $corner $signoff_slack $start $flow_slack $flow_start $difference $bound_ps]
}

finish
