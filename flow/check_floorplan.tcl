source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
if {$level eq "bluetail_prach"} {
    read_lef $phy_lef
    read_lef $abstract_dir/prach_antenna.lef
}
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set passed 0
set failed 0

proc report {ok name detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

proc um {value} {
    return [format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc overlaps {a b} {
    return [expr {[$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]}]
}

proc covers {area box} {
    lassign $area left bottom right top
    return [expr {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top}]
}

# INSTANCES
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}

# KEEP-OUTS
# No cell may overlap a macro's halo. The PHY's halo must hold no instance
# at all, fill and macros included. Its rows are cut only one macro halo
# out and a placement blockage alone keeps the rest clear, so the routed
# DEFs are checked again with FLOW_CHECKS=keep_out.
set phy_count 0
foreach inst $macros {
    set is_phy [expr {[[$inst getMaster] getName] eq "sample_link_phy"}]
    incr phy_count $is_phy
    set halo [expr {round(($is_phy ? $phy_halo : $macro_halo) * $dbu)}]
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $halo}]
    set bottom [expr {[$box yMin] - $halo}]
    set right [expr {[$box xMax] + $halo}]
    set top [expr {[$box yMax] + $halo}]
    set candidates [expr {$is_phy ? [$block getInsts] : $cells}]
    set fill_count 0
    set intruders {}
    foreach cell $candidates {
        if {$cell eq $inst} {
            continue
        }
        if {[[$cell getMaster] getType] eq "CORE_SPACER"} {
            incr fill_count
        }
        set cell_box [$cell getBBox]
        if {[$cell_box xMax] > $left && [$cell_box xMin] < $right && [$cell_box yMax] > $bottom && [$cell_box yMin] < $top} {
            lappend intruders $cell
        }
    }
    set named [lmap cell [lrange $intruders 0 2] {format "%s (%s)" [$cell getName] [[$cell getMaster] getName]}]
    set counted [expr {$is_phy ? "of [expr {[llength $candidates] - 1}] instances ($fill_count fill)" : "cells"}]
    report [expr {[llength $intruders] == 0}] keep_out \
        "[$inst getName] halo [um $halo] um holds [llength $intruders] $counted [join $named {, }]"
    foreach cell [lrange $intruders 0 49] {
        set cell_box [$cell getBBox]
        puts "  [$cell getName] [[$cell getMaster] getName] [[$cell getMaster] getType] [$cell getPlacementStatus]\
            at [um [$cell_box xMin]] [um [$cell_box yMin]] to [um [$cell_box xMax]] [um [$cell_box yMax]]"
    }
}
if {$level eq "bluetail_prach"} {
    report [expr {$phy_count == 1}] phy "$phy_count sample_link_phy instances, one planned"
}

proc finish {title} {
    global passed failed
    puts "$title: $passed passed, $failed failed"
    exit [expr {$failed > 0}]
}

# A routed DEF is held to the keep-outs alone, since the tree, the repairs
# and the router change what the other checks measure at placement.
set checks [expr {[info exists ::env(FLOW_CHECKS)] ? $::env(FLOW_CHECKS) : "floorplan"}]
if {$checks eq "keep_out"} {
    finish "keep-out check of $level on $::env(FLOW_DEF)"
} elseif {$checks ne "floorplan"} {
    error "unknown FLOW_CHECKS value $checks"
}

# UTILIZATION
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set detail [format "%.1f%% of the core with macros (cells %.0f um2, macros %.0f um2)" [expr {100 * $utilization}] $cell_area $macro_area]
if {$level eq "prach_antenna"} {
    report [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] utilization \
        "$detail, target [expr {100 * $target_utilization}]% within [expr {100 * $utilization_tolerance}]"
} else {
    report [expr {$utilization < 1.0}] utilization $detail
}

# PLACEMENT STATUS
set unplaced [llength [lmap inst [concat $macros $cells] {expr {[$inst isPlaced] ? [continue] : $inst}}]]
report [expr {$unplaced == 0}] placed "$unplaced of [llength [concat $macros $cells]] instances unplaced"

# MACRO ORIENTATIONS
# Stacked coherent RAMs face each other, the lower one flipped.
set expected {}
set coherent_index 0
set by_name [lsort -dictionary -index 0 [lmap inst $macros {list [$inst getName] $inst}]]
foreach inst [lmap pair $by_name {lindex $pair 1}] {
    set master [[$inst getMaster] getName]
    switch -glob -- "$level $master [$inst getName]" {
        "prach_antenna RM_IHPSG13_2P_*" { set want R0 }
        "prach_antenna RM_IHPSG13_1P_*" {
            set want [expr {$coherent_stack && $coherent_index == 1 ? "R0" : "MX"}]
            incr coherent_index
        }
        "bluetail_prach prach_antenna u_antenna_1" -
        "bluetail_prach prach_antenna u_antenna_3" { set want MY }
        default { set want R0 }
    }
    set orient [$inst getOrient]
    report [expr {$orient eq $want && $orient in {R0 MX MY R180}}] orientation \
        "[$inst getName] ($master) is $orient, planned $want"
}

# COHERENT STACK
if {$level eq "prach_antenna" && $coherent_stack} {
    set stack [lmap inst $macros {expr {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]] ? [$inst getBBox] : [continue]}}]
    set lower [lindex [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $stack] 0]
    set upper [lindex [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $stack] 1]
    set gap [expr {[$upper yMin] - [$lower yMax]}]
    set stack_left [expr {[$core xMin] + round($coherent_west_gap * $dbu)}]
    report [expr {[llength $stack] == 2 && [$lower xMin] == $stack_left && [$upper xMin] == $stack_left
                  && [$lower yMin] == [$core yMin] && abs($gap - $coherent_pin_channel * $dbu) < 1}] coherent_stack \
        "coherent RAMs at x [um [$lower xMin]] and [um [$upper xMin]] um, [um $gap] um pin channel, planned $coherent_pin_channel, [um [expr {$stack_left - [$core xMin]}]] um off the core's west edge"
}

# DIE AREA
if {$die_area_limit ne {}} {
    set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
    report [expr {$die_area <= $die_area_limit}] die_area [format "%.0f um2 (%s x %s um), at most %.0f" \
        $die_area [um [$die dx]] [um [$die dy]] $die_area_limit]
}

# CHANNELS
if {$level eq "bluetail_prach"} {
    set partitions [lmap inst $macros {expr {[[$inst getMaster] getName] eq "prach_antenna" ? [$inst getBBox] : [continue]}}]
    set across {}
    set up {}
    foreach a $partitions {
        foreach b $partitions {
            if {[$a yMin] == [$b yMin] && [$b xMin] > [$a xMax]} {
                lappend across [expr {[$b xMin] - [$a xMax]}]
            }
            if {[$a xMin] == [$b xMin] && [$b yMin] > [$a yMax]} {
                lappend up [expr {[$b yMin] - [$a yMax]}]
            }
        }
    }
    report [expr {[llength $partitions] == 4 && [llength $across] == 2 && [llength $up] == 2}] array \
        "[llength $partitions] partitions, [llength $across] pairs side by side, [llength $up] pairs one above the other"
    foreach gap [concat $across $up] {
        report [expr {$gap > 0 && $gap <= round($partition_channel * $dbu)}] channel \
            "[um $gap] um between partitions, at most $partition_channel"
    }
    set west [tcl::mathfunc::min {*}[lmap box $partitions {$box xMin}]]
    set east [tcl::mathfunc::max {*}[lmap box $partitions {$box xMax}]]
    set south [tcl::mathfunc::min {*}[lmap box $partitions {$box yMin}]]
    set north [tcl::mathfunc::max {*}[lmap box $partitions {$box yMax}]]
    # Side channels of at least the planned width, equal on both sides,
    # and a south channel of the planned width.
    set west_channel [expr {$west - [$die xMin]}]
    set east_channel [expr {[$die xMax] - $east}]
    set south_gap [expr {$south - [$die yMin]}]
    report [expr {$west_channel >= round($edge_channel * $dbu) - $site_width * $dbu
                  && abs($west_channel - $east_channel) <= $site_width * $dbu}] edge_channel \
        "west [um $west_channel] um, east [um $east_channel] um, at least $edge_channel planned"
    report [expr {abs($south_gap - $south_channel * $dbu) <= $row_height * $dbu}] south_channel \
        "south [um $south_gap] um, planned $south_channel"
    set band [expr {[$die yMax] - $north}]
    set phy [[$block findInst u_phy] getBBox]
    set free [expr {[$phy yMin] - round($phy_halo * $dbu) - $north}]
    report [expr {$free >= round($phy_free_below * $dbu)}] band \
        "[um $band] um high (about $band_height planned), [um $free] um free below the PHY halo, at least $phy_free_below"
    # No core strap may cross the PHY. The PHY's own VDD and VSS leads
    # start on its pins and are not counted.
    set phy_area [list [$phy xMin] [$phy yMin] [$phy xMax] [$phy yMax]]
    set phy_inst [$block findInst u_phy]
    set leads {}
    foreach pin {VDD VSS} {
        foreach shape [[$phy_inst findITerm $pin] getGeometries] {
            lappend leads $shape
        }
    }
    set over_phy {}
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || ![covers $phy_area $wire]} {
                    continue
                }
                set lead 0
                foreach shape $leads {
                    lassign $shape layer box
                    if {[$layer getName] eq [[$wire getTechLayer] getName] && [overlaps $wire $box]} {
                        set lead 1
                    }
                }
                if {!$lead} {
                    lappend over_phy "$name [[$wire getTechLayer] getName]"
                }
            }
        }
    }
    report [expr {[llength $over_phy] == 0}] phy_straps \
        "[llength $over_phy] core straps over the PHY beyond its own leads [lrange $over_phy 0 3]"
    set ratio [expr {double([$die dx]) / [$die dy]}]
    report [expr {abs($ratio - 1.5) < 0.01}] aspect [format "die %s x %s um, %.3f to 1" [um [$die dx]] [um [$die dy]] $ratio]
}

# PIN SIDES
proc side_of {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    return inside
}
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_pins
    set name [$bterm getName]
    set side [side_of $bterm]
    if {$level eq "prach_antenna"} {
        set box [$bterm getBBox]
        set ok [expr {$side eq "west" && [$box yMin] >= [$core yMax] - ($port_span + $macro_halo) * $dbu}]
    } elseif {[string match lane_r* $name]} {
        set ok [expr {$side eq "west"}]
    } elseif {[string match rpt_* $name]} {
        set ok [expr {$side eq "east"}]
    } else {
        set ok [expr {$side eq "north"}]
    }
    if {!$ok} {
        lappend misplaced "$name ($side)"
    }
}
set plan [expr {$level eq "prach_antenna" ? "west edge within $port_span um of the north end" : "lanes west, reports east, the rest north"}]
report [expr {[llength $misplaced] == 0}] pin_sides "[llength $misplaced] of $signal_pins pins off the plan ($plan) [lrange $misplaced 0 3]"

# ROUTING LAYERS
set layer_limit [lindex [split $signal_layers -] end]
set limit_level [[[ord::get_db_tech] findLayer $layer_limit] getRoutingLevel]
report [expr {$layer_limit eq "Metal5"}] routing_layers "signals routed on $signal_layers, planned up to Metal5"
set high {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $limit_level} {
                lappend high [$bterm getName]
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    foreach shape [[$net getWire] getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $limit_level} {
            lappend high [$net getName]
        }
    }
}
report [expr {[llength $high] == 0}] signal_layers "[llength $high] signal pins or wires above $layer_limit [lrange $high 0 3]"
set supply_pin_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict set supply_pin_layers [[$box getTechLayer] getName] 1
            }
        }
    }
}
set extra [lmap layer [dict keys $supply_pin_layers] {expr {$layer in $supply_layers ? [continue] : $layer}}]
report [expr {[dict size $supply_pin_layers] > 0 && [llength $extra] == 0}] supply_layers \
    "supply pins on [dict keys $supply_pin_layers], planned $supply_layers"

# GRID LAYERS
# Both core nets need straps on every layer of the level's grid, outside
# the SRAM grids.
foreach name {VDD VSS} {
    set layers {}
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && max([$box getDX], [$box getDY]) > min([$core dx], [$core dy]) / 4} {
                dict set layers [[$box getTechLayer] getName] 1
            }
        }
    }
    set missing [lmap layer $grid_layers {expr {[dict exists $layers $layer] ? [continue] : $layer}}]
    report [expr {[llength $missing] == 0}] grid_layers_$name \
        "core straps on [lsort [dict keys $layers]], planned $grid_layers"
}

# MACRO SUPPLY PINS
# A supply shape counts as joined when a via that lands on its layer, or a
# wire of its own net on that layer, overlaps it.
foreach inst $macros {
    set counts {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set pin [$mterm getName]
        set joined 0
        set total 0
        foreach shape [$iterm getGeometries] {
            lassign $shape layer box
            incr total
            if {$net eq "NULL"} {
                continue
            }
            set found 0
            foreach swire [$net getSWires] {
                foreach wire [$swire getWires] {
                    if {![overlaps $wire $box]} {
                        continue
                    }
                    if {[$wire isVia]} {
                        set via [expr {[$wire getBlockVia] ne "NULL" ? [$wire getBlockVia] : [$wire getTechVia]}]
                        set found [expr {[[$via getBottomLayer] getName] eq [$layer getName] || [[$via getTopLayer] getName] eq [$layer getName]}]
                    } else {
                        set found [expr {[[$wire getTechLayer] getName] eq [$layer getName]}]
                    }
                    if {$found} {
                        break
                    }
                }
                if {$found} {
                    break
                }
            }
            incr joined $found
        }
        dict set counts $pin "$joined/$total"
        set all_joined [expr {$total > 0 && $joined == $total}]
        report $all_joined supply_pins "[$inst getName] $pin [expr {$net eq "NULL" ? "on no net" : "on [$net getName]"}], $joined of $total shapes joined"
    }
}

# SCAN CHAINS
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set twins [dict values $scan_twins]
set scan_flops 0
set plain_flops {}
set spare_flops 0
set spare_flops_tied 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {$master in $twins && [string match $spare_pattern [$inst getName]]} {
        incr spare_flops
        set enable [[$inst findITerm SCE] getNet]
        if {$enable ne "NULL" && [string match ${spare_pattern}_net [$enable getName]]} {
            incr spare_flops_tied
        }
    } elseif {$master in $twins} {
        incr scan_flops
    } elseif {[dict exists $scan_twins $master]} {
        lappend plain_flops [$inst getName]
    }
}
set unexpected [lmap name $plain_flops {
    set keep 0
    foreach pattern $scan_excluded {
        if {[string match $pattern $name]} {
            set keep 1
        }
    }
    expr {$keep ? [continue] : $name}
}]
report [expr {$spare_flops > 0 && $spare_flops_tied == $spare_flops}] spare_flops \
    "$spare_flops spare flops off the chains, $spare_flops_tied with the scan enable tied"
report [expr {[llength $unexpected] == 0}] scan_swap \
    "$scan_flops scan flops, [llength $plain_flops] kept out ([lrange $plain_flops 0 3]), [llength $unexpected] left unswapped by mistake"

# Repair buffers may stand anywhere along a chain, so a net is followed
# through buffers to the scan data pins and ports it reaches.
proc follow {net} {
    set flops {}
    set ports {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend flops $inst
            } elseif {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return [list $flops $ports]
}

set stitched 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set bit [expr {$scan_chain_first + $chain}]
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        report 0 scan_chain "no port scan_in\[$bit\] or scan_out\[$bit\]"
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set clocks {}
    set last ""
    set reaches 0
    while {$length <= 10 * $scan_chain_limit} {
        lassign [follow $net] next ports
        if {[llength $next] != 1} {
            set reaches [expr {[llength $next] == 0 && [$scan_out getName] in $ports}]
            break
        }
        set next [lindex $next 0]
        incr length
        set clock_net [[$next findITerm CLK] getNet]
        dict set clocks [expr {$clock_net eq "NULL" ? "none" : [clock_port $clock_net]}] 1
        set last $next
        set net [[$next findITerm Q] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    set last_name [expr {$last eq "" ? "none" : [$last getName]}]
    set synchronizer_end 0
    foreach pattern $synchronizer_flops {
        if {[string match $pattern $last_name]} {
            set synchronizer_end 1
        }
    }
    incr stitched $length
    report [expr {$length > 0 && $reaches}] scan_chain "chain $bit runs $length flops from scan_in\[$bit\] to [expr {$reaches ? "scan_out\[$bit\]" : "nowhere"}]"
    report [expr {$length <= $scan_chain_limit}] scan_length "chain $bit has $length flops, at most $scan_chain_limit"
    report [expr {[dict size $clocks] == 1 && "none" ni [dict keys $clocks] && "" ni [dict keys $clocks]}] scan_clock "chain $bit on [dict keys $clocks]"
    report [expr {!$synchronizer_end}] scan_end "chain $bit ends on $last_name"
}
report [expr {$stitched == $scan_flops}] scan_coverage "$stitched of $scan_flops scan flops on the chains"

# SCAN ENABLE TREE
# Every scan enable pin hangs below scan_en through buffers alone, with no
# net beyond the fanout limit.
set reached 0
set widest 0
set foreign {}
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set widest [expr {max($widest, [llength $loads])}]
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCE"} {
            incr reached
        } elseif {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}} {
            lappend nets [[$inst findITerm X] getNet]
        } else {
            lappend foreign [$inst getName]
        }
    }
}
report [expr {$reached == $scan_flops && $widest <= $scan_enable_fanout}] scan_enable \
    "$reached of $scan_flops scan enables reached, widest net $widest loads, at most $scan_enable_fanout"

finish "floorplan check of $level"
