source flow/settings.tcl
source flow/port_slacks.tcl

set views $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
set passed 0
set failed 0

proc result {ok text} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $text"
    } else {
        incr failed
        puts "FAIL $text"
    }
}

# PHYSICAL VIEWS
# Each level is linked from its own netlist, so it reads the other levels'
# abstracts and never its own.
set other_level [expr {$level eq "prach_antenna" ? "bluetail_prach" : "prach_antenna"}]
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
foreach lef [list $views/sample_link_phy.lef $views/$other_level.lef] {
    result [expr {![catch {read_lef $lef} message]}] "lef $lef $message"
}

# TIMING VIEWS
# The level's own view is read last, once its netlist has been timed.
proc read_view {library cell} {
    set ok [expr {![catch {read_liberty $library} message]}]
    if {$ok} {
        set pins [llength [get_lib_pins -quiet */$cell/*]]
        set ok [expr {$pins > 0}]
        set message "$cell with $pins pins"
    }
    result $ok "liberty $library $message"
}

foreach library [lrange $liberty_files 0 [llength $sram_masters]] {
    read_liberty $library
}
read_view $views/sample_link_phy_[dict get $corner_names $corner].lib sample_link_phy
read_view $views/${other_level}_$corner.lib $other_level

# NETLIST, PARASITICS AND CONSTRAINTS
read_verilog $views/$level.v
link_design $level
set spef $::env(FLOW_SPEF)
set ok [expr {![catch {read_spef $spef} message]}]
result $ok "spef $spef read[expr {$ok ? {} : " $message"}]"
set sdc $views/$level.$mode.$corner.sdc
result [expr {![catch {read_sdc $sdc} message]}] "sdc $sdc read $message"

# The delivered SDC must time the delivered netlist as the source
# constraints timed the routed database, at the worst path and at every port.
set sdc_file [open $sdc r]
set sdc_text [read $sdc_file]
close $sdc_file
regexp {worst slack with the source constraints: setup (\S+) ns, hold (\S+) ns} $sdc_text -> setup hold
regexp {port slack sums with the source constraints: setup (\S+) ns, hold (\S+) ns} $sdc_text -> setup_sum hold_sum
foreach name {setup hold setup_sum hold_sum} {
    if {![info exists $name]} {
        set $name none
    }
}
set delivered [list [worst_slack -max] [worst_slack -min] {*}[port_slack_sums]]
foreach name {setup hold setup_sum hold_sum} tolerance {0.001 0.001 0.01 0.01} delivered_slack $delivered {
    set source_slack [set $name]
    set ok [expr {[string is double -strict $source_slack] && abs($delivered_slack - $source_slack) <= $tolerance}]
    result $ok [format "slack %s %s %s %s: %.4f ns, source %s ns" $level $mode $corner $name $delivered_slack $source_slack]
}

read_view $views/${level}_$corner.lib $level

puts "$passed passed, $failed failed"
