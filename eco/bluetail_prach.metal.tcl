set block [ord::get_db_block]

# SIGNALS
# Each signal is named by the net that its synthesized driver gives it, or
# by a register's output pin. A
# new load goes on the copy of that net, through the repair buffers, that
# lies nearest to it and has a free fanout place.
set fanout_limit 8

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::diode_cell} {
            incr count
        }
    }
    return $count
}

proc find_net {name} {
    set block [ord::get_db_block]
    if {[regexp {^(.*)/([A-Z_]+)$} $name -> inst_name pin]} {
        set inst [$block findInst $inst_name]
        set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm $pin] getNet]}]
    } else {
        set net [$block findNet $name]
    }
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc buffer_copies {net} {
    set copies [list $net]
    for {set index 0} {$index < [llength $copies]} {incr index} {
        foreach iterm [[lindex $copies $index] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                continue
            }
            set output [$inst findITerm X]
            if {[$output getNet] ne "NULL"} {
                lappend copies [$output getNet]
            }
        }
    }
    return $copies
}

proc nearest_copy {name point} {
    lassign $point x y
    set best NULL
    set best_distance 0
    foreach net [buffer_copies [find_net $name]] {
        if {[loads $net] >= $::fanout_limit} {
            continue
        }
        lassign [center [[driver $net] getInst]] net_x net_y
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "eco: every copy of $name has $::fanout_limit loads"
    }
    return $best
}

# SPARE CELLS
set used_spares {}

proc take_spare {kind point} {
    lassign $point x y
    set best NULL
    set best_distance 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match spare_*_${kind}_* $name] || $name in $::used_spares} {
            continue
        }
        lassign [center $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "eco: no spare $kind left"
    }
    lappend ::used_spares [$best getName]
    return $best
}

proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

proc gate {kind name inputs point} {
    set inst [take_spare $kind $point]
    set output [odb::dbNet_create [ord::get_db_block] $name]
    foreach {pin net} $inputs {
        join_pin $inst $pin $net
    }
    join_pin $inst [expr {$kind eq "mux" ? "X" : "Y"}] $output
    puts "eco: $name from [$inst getName] ([[$inst getMaster] getName]) at [center $inst]"
    return $output
}

proc middle {args} {
    set x 0
    set y 0
    foreach name $args {
        lassign [center [[driver [find_net $name]] getInst]] net_x net_y
        incr x $net_x
        incr y $net_y
    }
    list [expr {$x / [llength $args]}] [expr {$y / [llength $args]}]
}

# STATUS READ PORT
# Bit 10 of the read mux enters the response register through this AOI,
# whose A1 input carries the bit's read value from every other register.
set response_gate [$block findInst u_register_file._0845_]
if {$response_gate eq "NULL" || ![string match sg13g2_a22oi_* [[$response_gate getMaster] getName]]} {
    error "eco: the response[10] AOI is not as synthesized"
}
set read_value_10 [[$response_gate findITerm A1] getNet]
if {[lsearch -exact [buffer_copies [find_net u_register_file._0178_]] $read_value_10] < 0} {
    error "eco: the response[10] AOI's A1 is not the bit's read value"
}

# SET TERM
# A marker that finds no slot in progress, no occasion open and no
# frm_first: marker_enabled & ~busy & ~occasion_is_open & ~frame_first.
set slot_side [middle u_slot_sequencer._0069_ _1718_ u_slot_sequencer.occasion_is_open u_slot_sequencer.frame_first]
set open_or_first_n [gate nor no_occasion_open_or_first_n [list \
    A [nearest_copy u_slot_sequencer.occasion_is_open $slot_side] \
    B [nearest_copy u_slot_sequencer.frame_first $slot_side]] $slot_side]
set open_or_first [gate inverter no_occasion_open_or_first [list A $open_or_first_n] $slot_side]
set idle_without_occasion [gate nor no_occasion_idle [list \
    A [nearest_copy _1718_ $slot_side] B $open_or_first] $slot_side]
set set_n [gate nand no_occasion_set_n [list \
    A [nearest_copy u_slot_sequencer._0069_ $slot_side] B $idle_without_occasion] $slot_side]

# STICKY BIT
# no_occasion <= (no_occasion & ~(write_status & wdata[10])) | set, on the
# register file's core reset.
set register_side [center $response_gate]
set flop [take_spare flop $register_side]
set no_occasion [odb::dbNet_create $block u_register_file.no_occasion]
join_pin $flop Q $no_occasion
puts "eco: u_register_file.no_occasion from [$flop getName] at [center $flop]"

set reset_copies [buffer_copies [[[$block findInst {u_register_file.sticky[4]$_DFF_PP0_}] findITerm RESET_B] getNet]]
set reset_root [lindex $reset_copies 0]
while {[set source [driver $reset_root]] ne "NULL" && [string match sg13g2_buf_* [[[$source getInst] getMaster] getName]]} {
    set reset_root [[[$source getInst] findITerm A] getNet]
}
set reset_net NULL
set reset_distance 0
lassign [center $flop] flop_x flop_y
foreach net [buffer_copies $reset_root] {
    if {[loads $net] >= $fanout_limit} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "RESET_B"} {
            lassign [center [$iterm getInst]] sink_x sink_y
            set distance [expr {abs($sink_x - $flop_x) + abs($sink_y - $flop_y)}]
            if {$reset_net eq "NULL" || $distance < $reset_distance} {
                set reset_net $net
                set reset_distance $distance
            }
        }
    }
}
if {$reset_net eq "NULL"} {
    error "eco: no core reset net with a free fanout place"
}
join_pin $flop RESET_B $reset_net
puts "eco: reset from [$reset_net getName], root [$reset_root getName]"

set clear_n [gate nand no_occasion_clear_n [list \
    A [nearest_copy {u_ahb_slave.write_data_register[10]$_DFFE_PP_/Q} $register_side] \
    B [nearest_copy u_register_file._0350_ $register_side]] $register_side]
set hold_n [gate nand no_occasion_hold_n [list A $no_occasion B $clear_n] $register_side]
set next [gate nand no_occasion_next [list A $set_n B $hold_n] $register_side]
join_pin $flop D $next

# READ VALUE
# Every other register reads 0 in bit 10 at the STATUS address
# (u_register_file._0022_), so a mux on that decode gives the bit.
set read_value [gate mux read_value_10 [list \
    S [nearest_copy u_register_file._0022_ $register_side] A0 $read_value_10 A1 $no_occasion] $register_side]
join_pin $response_gate A1 $read_value

# SPARES USED
set used_masters [dict create]
foreach name $used_spares {
    dict incr used_masters [[[$block findInst $name] getMaster] getName]
}
puts "eco: [llength $used_spares] spare cells used: [join [lsort $used_spares] {, }]"
dict for {master count} $used_masters {
    puts "eco: spare cells used, $master: $count"
}
