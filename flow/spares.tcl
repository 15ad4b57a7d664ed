source flow/settings.tcl

read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SPARE SET
# Each group holds cells for a metal-only change, with a tie cell of each
# polarity for its inputs. The flops keep their scan pins tied and stay
# out of the chains, which are stitched before this stage. Their clock
# pins join clk_core, so that the tree is built and balanced to them and a
# change that uses one needs no clock wiring.
set spare_set {
    flop sg13g2_sdfrbpq_1 2
    nand sg13g2_nand2_1 2
    nor sg13g2_nor2_1 2
    inverter sg13g2_inv_1 2
    buffer sg13g2_buf_1 1
    mux sg13g2_mux2_1 1
}
set high_pins {RESET_B}
set clock_net [[$block findBTerm clk_core] getNet]
set spare_share 0.01

set logic_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] eq "CORE"} {
        incr logic_cells
    }
}
set group_size 0
foreach {kind master count} $spare_set {
    incr group_size $count
}
set group_count [expr {max(1, round($spare_share * $logic_cells / $group_size))}]

# PLACES
# The core is cut into an even grid of bins, and each bin that holds
# logic offers the place of its middle cell. The groups are spread over
# these places in order, so that they follow the logic and never fall
# under an SRAM or a partition.
set core [$block getCoreArea]
set columns [expr {int(ceil(sqrt(4.0 * $group_count * [$core dx] / [$core dy])))}]
set rows [expr {int(ceil(4.0 * $group_count / $columns))}]
set bins [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    lassign [$inst getLocation] x y
    set column [expr {min($columns - 1, int(($x - [$core xMin]) * $columns / [$core dx]))}]
    set row [expr {min($rows - 1, int(($y - [$core yMin]) * $rows / [$core dy]))}]
    dict lappend bins [expr {$row * $columns + $column}] [list $x $y]
}
set points {}
foreach bin [lsort -integer [dict keys $bins]] {
    set places [dict get $bins $bin]
    if {[llength $places] < 20} {
        continue
    }
    set places [lsort -integer -index 0 $places]
    lappend points [lindex $places [expr {[llength $places] / 2}]]
}
if {[llength $points] < $group_count} {
    error "spares: [llength $points] places with logic for $group_count groups"
}

# GROUPS
proc tie {block name master_name} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm [expr {$master_name eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] connect $net
    $inst setDoNotTouch 1
    return [list $inst $net]
}

set step [expr {double([llength $points]) / $group_count}]
set created 0
for {set group 0} {$group < $group_count} {incr group} {
    lassign [lindex $points [expr {int($group * $step)}]] x y
    lassign [tie $block spare_${group}_tielo sg13g2_tielo] low_inst low_net
    lassign [tie $block spare_${group}_tiehi sg13g2_tiehi] high_inst high_net
    set members [list $low_inst $high_inst]
    foreach {kind master_name count} $spare_set {
        set master [$db findMaster $master_name]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master spare_${group}_${kind}_$index]
            foreach mterm [$master getMTerms] {
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
                    continue
                }
                set net [expr {[$mterm getName] in $high_pins ? $high_net : $low_net}]
                if {[$mterm getName] eq "CLK"} {
                    set net $clock_net
                }
                [$inst findITerm [$mterm getName]] connect $net
            }
            # A spare flop is left free of dont-touch, which the tree
            # builder refuses on a register.
            if {$kind ne "flop"} {
                $inst setDoNotTouch 1
            }
            lappend members $inst
        }
    }
    $low_net setDoNotTouch 1
    $high_net setDoNotTouch 1
    set offset 0
    foreach inst $members {
        $inst setLocation [expr {$x + $offset}] $y
        $inst setPlacementStatus PLACED
        incr offset [[$inst getMaster] getWidth]
    }
    incr created [llength $members]
}
global_connect
puts "spares: $group_count groups, $created cells, for $logic_cells cells placed"

write_db $out.odb
