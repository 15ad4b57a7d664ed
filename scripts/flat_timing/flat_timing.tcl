# SETTINGS
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_signoff $::env(FLAT_TOP_SIGNOFF)
set partition_signoff $::env(FLAT_PARTITION_SIGNOFF)
set constraints $::env(FLAT_CONSTRAINTS)
set partitions {u_antenna_0 u_antenna_1 u_antenna_2 u_antenna_3}

# The data ports' budgets hold for the functional period, and the chains'
# for the shift period, so each mode checks only its own groups.
set mode_port_groups {
    func {lane_ coef_ seq_ rst_ res_ sts_}
    shift {scan_in scan_out}
}

set insertion_limit 5.1
set skew_limit 0.8

# A new budget leaves room for the top's port stages to move by the 0.3 ns
# that sign-off allows registers on port paths about the mean, and for setup
# another 0.2 ns for the top's wires when it is routed again.
set setup_margin 0.5
set hold_margin 0.3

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

proc number {text pattern item} {
    if {![regexp $pattern $text -> value] || ![string is double -strict $value]} {
        result 0 $item "report not understood: [string trim $text]"
        finish
    }
    return $value
}

proc ns {value} {
    format %.3f $value
}

# INPUTS
if {![dict exists $mode_port_groups $mode]} {
    result 0 inputs "no mode named '$mode', only [dict keys $mode_port_groups]"
    finish
}
set port_groups [dict get $mode_port_groups $mode]

set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
set sram_corner_names {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}
if {![dict exists $corner_names $corner]} {
    result 0 inputs "no corner named '$corner', only [dict keys $corner_names]"
    finish
}
set cell_corner [dict get $corner_names $corner]
set sram_corner [dict get $sram_corner_names $corner]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set phy_liberty views/sample_link_phy_$cell_corner.lib
set liberty_files [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_corner.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib \
    $phy_liberty]
set top_netlist $top_signoff/layout/final.v
set top_parasitics $top_signoff/parasitics/$cell_corner.spef
set partition_netlist $partition_signoff/layout/final.v
set partition_parasitics $partition_signoff/parasitics/$cell_corner.spef
# A grade's constraint files and build folders take its suffix.
set suffix [expr {[info exists ::env(FLAT_GRADE)] && $::env(FLAT_GRADE) ne {} ? "_$::env(FLAT_GRADE)" : {}}]
set top_sdc $constraints/bluetail_prach$suffix.$mode.sdc
set partition_sdc $constraints/prach_antenna$suffix.$mode.sdc

set inputs [concat $liberty_files $top_netlist $top_parasitics $partition_netlist $partition_parasitics $top_sdc $partition_sdc]
set missing [lmap file $inputs {expr {[file isfile $file] ? [continue] : $file}}]
result [expr {$missing eq {}}] inputs "[llength $inputs] files, $mode mode at the $corner corner[expr {$missing eq {} ? {} : ", missing $missing"}]"
if {$missing ne {}} {
    finish
}

# A level routed again after its sign-off run has parasitics of an older layout.
foreach {level parasitics} [list bluetail_prach $top_parasitics prach_antenna $partition_parasitics] {
    set routed build/$level$suffix/layout/final.def
    set current [expr {![file exists $routed] || [file mtime $parasitics] >= [file mtime $routed]}]
    result $current current_$level "parasitics [file mtime $parasitics], routed layout [expr {[file exists $routed] ? [file mtime $routed] : {absent}}]"
}

# DESIGN
foreach file $liberty_files {
    read_liberty $file
}
read_verilog $partition_netlist
read_verilog $top_netlist
set linked [link_design -hier -no_black_boxes bluetail_prach]

set partition_cells [lmap partition $partitions {llength [get_cells -quiet $partition/*]}]
set linked [expr {$linked == 1 && [tcl::mathfunc::min {*}$partition_cells] > 0}]
result $linked link "top with [join $partition_cells {, }] cells in $partitions"
if {!$linked} {
    finish
}

# PARASITICS
read_spef $top_parasitics
foreach partition $partitions {
    read_spef -path $partition $partition_parasitics
}

# CONSTRAINTS
# Port delays count from the registers' mean clock arrival once the tree is
# built, as in sign-off.
set ::clock_tree_built 1
source $top_sdc
set_propagated_clock [all_clocks]

# The output loads of the SDC are timed wrongly until the parasitics are
# read again.
read_spef $top_parasitics

# ANNOTATION
# Drivers without parasitics pass only where their net has no load (unread
# inputs and unused SRAM outputs) and on the serial lanes, which run from
# their pins straight to the PHY's receivers without timing arcs.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated [number $annotation {Found (\d+) unannotated drivers} annotation]
set partial [number $annotation {Found (\d+) partially unannotated drivers} annotation]
set loaded {}
foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq {}} {
        set driver [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $driver]
    if {[string match lane_rx* $name] && [get_ports -quiet $name] ne {}} {
        continue
    }
    if {$driver eq {} || ($net ne {} && [get_pins -quiet -of_objects $net -filter "direction == input"] ne {})} {
        lappend loaded $name
    }
}
result [expr {$partial == 0 && $loaded eq {}}] annotation \
    "$unannotated drivers without parasitics, [llength $loaded] of them loaded [lrange $loaded 0 4], $partial in part"

# SLACK
report_checks -path_delay max -group_path_count 1 -digits 3
report_checks -path_delay min -group_path_count 1 -digits 3

foreach {check side} {setup max hold min} {
    with_output_to_variable text {report_worst_slack -$side -digits 4}
    set worst [number $text "worst slack $side (\\S+)" $check]
    with_output_to_variable text {report_tns -$side -digits 4}
    set total [number $text "tns $side (\\S+)" $check]
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$path eq {}} {
        result 0 $check "no constrained path"
        continue
    }
    result [expr {$worst >= 0}] $check "worst slack [ns $worst] ns, total negative slack [ns $total] ns,\
        from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
}

# PATHS ACROSS THE PARTITION BOUNDARY
set inward {}
set outward {}
foreach pin [get_pins [lmap partition $partitions {string cat $partition /*}]] {
    set name [file tail [get_full_name $pin]]
    foreach group $port_groups {
        if {[string match $group* $name]} {
            if {[get_property $pin direction] eq "input"} {
                lappend inward $pin
            } else {
                lappend outward $pin
            }
        }
    }
}

foreach {direction pins} [list into_partition $inward out_of_partition $outward] {
    foreach {check side} {setup max hold min} {
        set paths [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -sort_by_slack]
        if {$paths eq {}} {
            result 0 ${check}_$direction "no constrained path through [llength $pins] partition pins"
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        puts "worst ${check} path $direction"
        report_checks -path_delay $side -through $pins -digits 3 -fields {cap slew}
        result [expr {$slack >= 0}] ${check}_$direction \
            "slack [ns $slack] ns from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    }
}

# CLOCK SINKS
# Each sink's late arrival from the clk_core pin, derates included. The
# PHY's capture flops lie behind its own insertion, which its view gives.
set phy_text [read [set channel [open $phy_liberty]]]
close $channel
set phy_insertion [number $phy_text {max_clock_tree_path;[^\}]*?values \("([0-9.]+)"\)} phy_insertion]

set sinks {}
set partition_latency {}
set top_latency {}
# The PHY and the SRAMs are taken apart below.
set registers [get_cells [all_registers -clock clk_core -edge_triggered] -filter "ref_name =~ sg13g2_*"]
foreach pin [get_pins -of_objects $registers -filter "is_clock"] {
    set name [get_full_name $pin]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {[regexp {^(u_antenna_\d+)/} $name -> partition]} {
        dict lappend sinks partition_registers $late
        dict lappend partition_latency $partition [expr {($early + $late) / 2}]
    } else {
        dict lappend sinks top_registers $late
        lappend top_latency [expr {($early + $late) / 2}]
    }
}

# The SRAMs' BIST clocks are tied off.
set rams [get_cells -hierarchical * -filter "ref_name =~ RM_IHPSG13_*"]
foreach pin [get_pins -of_objects $rams -filter "is_clock"] {
    set name [get_full_name $pin]
    if {[string match *BIST* $name]} {
        continue
    }
    set class [expr {[string match u_antenna_* $name] ? "partition_rams" : "top_rams"}]
    dict lappend sinks $class [get_property $pin arrival_max_rise]
}
dict lappend sinks phy_capture [expr {[get_property [get_pins u_phy/clk] arrival_max_rise] + $phy_insertion}]

set all_sinks {}
foreach class {top_registers top_rams partition_registers partition_rams phy_capture} {
    if {![dict exists $sinks $class]} {
        result 0 sinks "no $class found"
        finish
    }
    set times [lsort -real [dict get $sinks $class]]
    lappend all_sinks {*}$times
    puts [format "clock sinks %-20s %5d pins, insertion %s to %s ns" $class [llength $times] [ns [lindex $times 0]] [ns [lindex $times end]]]
}
set all_sinks [lsort -real $all_sinks]

# The top's own registers: their mean clk_core arrival, which the top's port
# budgets count from, and the hclk tree's insertion at its registers. Both
# are printed for the integration notes and judged by no limit here.
puts [format "clock mean clk_core top_registers %5d pins, mean arrival %s ns" \
    [llength $top_latency] [ns [expr {[tcl::mathop::+ {*}$top_latency] / [llength $top_latency]}]]]
set bus_registers [get_cells [all_registers -clock hclk -edge_triggered] -filter "ref_name =~ sg13g2_*"]
set bus_sinks [lsort -real [lmap pin [get_pins -of_objects $bus_registers -filter "is_clock"] {
    get_property $pin arrival_max_rise
}]]
if {$bus_sinks eq {}} {
    result 0 sinks "no hclk registers found"
    finish
}
puts [format "clock sinks %-20s %5d pins, insertion %s to %s ns" hclk_registers [llength $bus_sinks] \
    [ns [lindex $bus_sinks 0]] [ns [lindex $bus_sinks end]]]
set earliest [lindex $all_sinks 0]
set latest [lindex $all_sinks end]
result [expr {[dict size $partition_latency] == [llength $partitions]}] sinks \
    "[llength $all_sinks] clock pins, registers in [dict size $partition_latency] partitions, PHY insertion $phy_insertion ns"
result [expr {$latest <= $insertion_limit}] insertion "[ns $earliest] to [ns $latest] ns, limit $insertion_limit ns"
result [expr {$latest - $earliest <= $skew_limit}] skew "[ns [expr {$latest - $earliest}]] ns, limit $skew_limit ns"

# PARTITION BUDGETS
# The partition's constraints are run in an interpreter of their own, which
# records the port delays, the period and the uncertainties and skips every
# other command and every file outside the constraints.
set sandbox [interp create]
$sandbox eval {
    set delays {}
    proc unknown {args} {}

    proc source {file} {
        if {[string match constraints/* $file]} {
            set channel [open $file]
            set text [read $channel]
            close $channel
            uplevel #0 $text
        }
    }
    proc get_ports {patterns} { return $patterns }
    proc at_mean_arrival {clock} { return [list -clock $clock] }

    proc create_clock {args} {
        set ::period [lindex $args [lsearch $args -period]+1]
    }

    proc set_clock_uncertainty {side value clocks} {
        set ::uncertainty($side) $value
    }

    proc record {direction arguments} {
        set sides {}
        foreach side {max min} {
            if {"-$side" in $arguments} {
                lappend sides $side
            }
        }
        set value [lindex $arguments end-1]
        foreach side [expr {$sides eq {} ? {max min} : $sides}] {
            foreach pattern [lindex $arguments end] {
                lappend ::delays [list $direction $side $pattern $value]
            }
        }
    }

    proc set_input_delay {args} { record input $args }
    proc set_output_delay {args} { record output $args }
}
set channel [open $partition_sdc]
$sandbox eval [read $channel]
close $channel
set period [$sandbox eval {set period}]
set setup_uncertainty [$sandbox eval {set uncertainty(-setup)}]
set hold_uncertainty [$sandbox eval {set uncertainty(-hold)}]
set delays [$sandbox eval {set delays}]
interp delete $sandbox

# Each partition's mean register clock arrival, which its budgets count from.
set mean_arrival {}
dict for {partition times} $partition_latency {
    dict set mean_arrival $partition [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts "mean clock arrival $partition [ns [dict get $mean_arrival $partition]] ns"
}

# In the partition's own terms: an input's delay is its arrival at the pin
# after the mean clock edge, and an output's is what the flat required time
# at the pin leaves of the period. Setup takes the latest arrival and hold
# the earliest change, both as the SDC's -max and -min.
set measured {}
set untimed {}
set unloaded {}
foreach pin [concat $inward $outward] {
    set name [get_full_name $pin]
    set partition [file dirname $name]
    set port [file tail $name]

    # Synthesis of the top keeps one copy of what the four partitions send
    # alike, so some outputs of the other three drive nothing.
    set direction [get_property $pin direction]
    if {$direction eq "output" && [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] eq {}} {
        lappend unloaded $name
        continue
    }
    foreach group $port_groups {
        if {[string match $group* $port]} {
            break
        }
    }
    set mean [dict get $mean_arrival $partition]
    set kind [expr {$direction eq "input" ? "arrival" : "required"}]
    set times [lmap property {max_rise max_fall min_rise min_fall} {get_property $pin ${kind}_$property}]
    if {[lsearch -not -regexp $times {^-?[0-9.]+(e-?[0-9]+)?$}] >= 0} {
        lappend untimed $name
        continue
    }

    lassign $times max_rise max_fall min_rise min_fall
    if {$direction eq "input"} {
        set setup [expr {max($max_rise, $max_fall) - $mean}]
        set hold [expr {min($min_rise, $min_fall) - $mean}]
    } else {
        set setup [expr {$period - $setup_uncertainty + $mean - min($max_rise, $max_fall)}]
        set hold [expr {$mean + $hold_uncertainty - max($min_rise, $min_fall)}]
    }

    set budget {}
    foreach side {max min} {
        foreach delay $delays {
            lassign $delay delay_direction delay_side pattern value
            if {$delay_direction eq $direction && $delay_side eq $side && [string match $pattern $port]} {
                dict set budget $side $value
            }
        }
    }
    if {[dict size $budget] < 2} {
        result 0 budget_$port "no -max and -min delay in $partition_sdc"
        continue
    }
    dict lappend measured $group [list $setup $hold [dict get $budget max] [dict get $budget min] $name $direction]
}
result [expr {$untimed eq {}}] port_timing \
    "[llength [concat $inward $outward]] partition pins, [llength $unloaded] outputs without load ($unloaded), untimed [lrange $untimed 0 4]"

puts [format "%-8s %-6s %9s %9s %9s %9s %9s %9s" group dir setup budget new hold budget new]
foreach group $port_groups {
    if {![dict exists $measured $group]} {
        result 0 budget_$group "no timed pin"
        continue
    }
    set ports [dict get $measured $group]
    set setup [lindex [lsort -real -decreasing -index 0 $ports] 0]
    set hold [lindex [lsort -real -increasing -index 1 $ports] 0]
    set setup_new [expr {ceil(([lindex $setup 0] + $setup_margin) * 10) / 10}]
    set hold_new [expr {floor(([lindex $hold 1] - $hold_margin) * 20) / 20}]
    set direction [lindex $setup 5]
    puts [format "%-8s %-6s %9s %9s %9s %9s %9s %9s" $group $direction \
        [ns [lindex $setup 0]] [lindex $setup 2] [format %.1f $setup_new] \
        [ns [lindex $hold 1]] [lindex $hold 3] [format %.2f $hold_new]]

    set setup_covered [expr {[lindex $setup 0] <= [lindex $setup 2]}]
    set hold_covered [expr {[lindex $hold 1] >= [lindex $hold 3]}]
    result $setup_covered budget_setup_$group \
        "flat [ns [lindex $setup 0]] ns at [lindex $setup 4], budget -max [lindex $setup 2] ns"
    result $hold_covered budget_hold_$group \
        "flat [ns [lindex $hold 1]] ns at [lindex $hold 4], budget -min [lindex $hold 3] ns"
}

finish
