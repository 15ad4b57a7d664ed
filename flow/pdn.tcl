source flow/settings.tcl

read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
if {$level eq "bluetail_prach"} {
    add_global_connection -net VDDPHY -inst_pattern {^u_phy$} -pin_pattern {^VDDPHY$} -power
}
set_voltage_domain -name CORE -power VDD -ground VSS
global_connect

# PHY KEEP-OUT
# Routing obstructions on both top metals keep every core strap off the
# PHY body.
if {$level eq "bluetail_prach"} {
    set phy [$block findInst u_phy]
    set phy_box [$phy getBBox]
    foreach layer {TopMetal1 TopMetal2} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [$phy_box xMin] [$phy_box yMin] [$phy_box xMax] [$phy_box yMax]
    }

    # The PHY's VDD and VSS leads run east on TopMetal2 at the height of
    # their pins, level with the core's TopMetal2 straps. A corridor along
    # each lead keeps those straps out while the grid is built, because a
    # strap of the other net there shorts the lead. It reaches past the
    # first TopMetal1 strap of either net beyond the halo, and the straps
    # are 50.4 um apart. The corridors go once the grid stands, since the
    # leads themselves lie in them.
    set lead_reach [expr {round(($phy_halo + 60.0) * $dbu)}]
    set lead_margin [expr {round(5.0 * $dbu)}]
    set lead_corridors {}
    foreach pin {VDD VSS} {
        foreach shape [[$phy findITerm $pin] getGeometries] {
            lassign $shape layer box
            if {[$layer getName] ne "TopMetal2"} {
                continue
            }
            lappend lead_corridors [odb::dbObstruction_create $block $layer \
                [$phy_box xMax] [expr {[$box yMin] - $lead_margin}] \
                [expr {[$phy_box xMax] + $lead_reach}] [expr {[$box yMax] + $lead_margin}]]
        }
    }
}

# CORE GRID
if {$level eq "prach_antenna"} {
    define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
    add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

    add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.4 -offset 12.6
    add_pdn_connect -grid core -layers {Metal1 TopMetal1}
} else {
    define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
    add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
    add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.4 -offset 12.6
    add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 50.4 -offset 12.6
    add_pdn_connect -grid core -layers {Metal1 TopMetal1}
    add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}
}

# SRAM GRIDS
# Each supply pin of an SRAM is an upright Metal4 bar, and VDD! covers only
# 39 to 47 um at the pin edge, so every horizontal strap is placed inside
# the span that all bars of its pin have in common. The straps are Metal5
# at both levels, because a via stack from TopMetal2 clears the core's
# TopMetal1 straps over the SRAM and leaves its grid cut off (PSM-9098).
set strap_width 6.0
set strap_pitch 20.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    set name [$inst getName]
    set bottom [[$inst getBBox] yMin]
    set grid ram_[string map {/ _ . _} $name]
    define_pdn_grid -macro -name $grid -instances [list [string map {\[ \\\[ \] \\\] . \\.} $name]] \
        -halo [list $macro_halo $macro_halo] -voltage_domains CORE

    # Common span of each supply pin
    set spans {}
    foreach pin {VDD! VDDARRAY! VSS!} {
        set low -1e9
        set high 1e9
        foreach shape [[$inst findITerm $pin] getGeometries] {
            set box [lindex $shape 1]
            set low [expr {max($low, [$box yMin])}]
            set high [expr {min($high, [$box yMax])}]
        }
        dict set spans $pin [list $low $high]
    }

    # Straps in the VDD! and VDDARRAY! spans, alternating with ground,
    # and ground only where the VSS! span also covers the place.
    lassign [dict get $spans VSS!] ground_low ground_high
    foreach pin {VDD! VDDARRAY!} {
        lassign [dict get $spans $pin] low high
        set net VDD
        for {set center [expr {$low + $strap_pitch * $dbu / 2}]} \
            {$center + $strap_width * $dbu / 2 <= $high} \
            {set center [expr {$center + $strap_pitch * $dbu}]} {
            if {$net eq "VDD" || ($center > $ground_low && $center < $ground_high)} {
                set offset [expr {($center - $bottom) / double($dbu) - $strap_width / 2}]
                add_pdn_stripe -grid $grid -layer Metal5 -width $strap_width \
                    -pitch $strap_pitch -spacing [expr {$strap_pitch - $strap_width}] \
                    -offset $offset -nets $net -number_of_straps 1
            }
            set net [expr {$net eq "VDD" ? "VSS" : "VDD"}]
        }
    }
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

# PARTITION GRIDS
# The top joins each partition from its TopMetal2 straps to the
# partition's TopMetal1 supply pins.
if {$level eq "bluetail_prach"} {
    define_pdn_grid -macro -name partitions -cells {^prach_antenna$} -voltage_domains CORE
    add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
}

pdngen

# PARTITION METAL5 STRAPS
# Metal5 runs along the rails, and the grid generator gives up on Metal5
# straps between Metal1 and TopMetal1 (PDN-0179, channels it can't
# repair). Each strap is therefore drawn here over a rail of its own net,
# every seventh rail, so that nets alternate. It takes in the via stacks
# from that rail to the TopMetal1 straps of its net, and clears the other
# net's stacks, which stand one row away. The straps stop at each SRAM's
# halo, where the SRAM grid has Metal5 straps of its own.
if {$level eq "prach_antenna"} {
    set metal5 [[ord::get_db_tech] findLayer Metal5]
    set metal5_width 2.0
    set metal5_every 7
    set half_width [expr {round($metal5_width * $dbu / 2)}]
    set core [$block getCoreArea]
    set rails [dict create]
    foreach row [$block getRows] {
        lassign [$row getOrigin] x y
        set height [[$row getSite] getHeight]
        set lower [expr {[$row getOrient] eq "R0" ? "VSS" : "VDD"}]
        set upper [expr {$lower eq "VSS" ? "VDD" : "VSS"}]
        dict set rails $y $lower
        dict set rails [expr {$y + $height}] $upper
    }
    set keepouts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set halo [expr {round($macro_halo * $dbu)}]
            lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    set straps 0
    set index 0
    foreach y [lsort -integer [dict keys $rails]] {
        incr index
        if {$index % $metal5_every != 3} {
            continue
        }
        set net [$block findNet [dict get $rails $y]]
        set spans [list [list [$core xMin] [$core xMax]]]
        foreach keepout $keepouts {
            lassign $keepout x0 y0 x1 y1
            if {$y + $half_width <= $y0 || $y - $half_width >= $y1} {
                continue
            }
            set cut {}
            foreach span $spans {
                lassign $span a b
                if {$x1 <= $a || $x0 >= $b} {
                    lappend cut $span
                    continue
                }
                if {$x0 > $a} {
                    lappend cut [list $a $x0]
                }
                if {$x1 < $b} {
                    lappend cut [list $x1 $b]
                }
            }
            set spans $cut
        }
        set swire [odb::dbSWire_create $net ROUTED]
        foreach span $spans {
            lassign $span a b
            if {$b - $a < 60 * $dbu} {
                continue
            }
            odb::dbSBox_create $swire $metal5 $a [expr {$y - $half_width}] $b [expr {$y + $half_width}] STRIPE
            incr straps
        }
    }
    puts "pdn: $straps Metal5 straps"
}

# PHY SUPPLIES
# VDDPHY runs on TopMetal2 from the west edge straight into the PHY's own
# pin, and the PHY's VDD and VSS pins are led east over the halo to the
# first core TopMetal1 strap of their net, where a via of the grid joins
# them. The grid itself keeps off the PHY.
if {$level eq "bluetail_prach"} {
    foreach corridor $lead_corridors {
        odb::dbObstruction_destroy $corridor
    }
    set tech [ord::get_db_tech]
    set top_layer [$tech findLayer TopMetal2]

    # The grid also cuts smaller vias where a strap only grazes a crossing.
    # The releases join each lead through the first crossing via of its
    # net, and the derivative through the largest (flow/compact.tcl).
    proc crossing_via {net} {
        global phy_lead_via
        set chosen NULL
        set chosen_area 0
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] && [$box getBlockVia] ne "NULL"
                    && [[[$box getBlockVia] getBottomLayer] getName] eq "TopMetal1"} {
                    if {$phy_lead_via ne "largest"} {
                        return [$box getBlockVia]
                    }
                    set area [expr {double([$box getDX]) * [$box getDY]}]
                    if {$area > $chosen_area} {
                        set chosen [$box getBlockVia]
                        set chosen_area $area
                    }
                }
            }
        }
        if {$chosen eq "NULL"} {
            error "pdn: no TopMetal1 to TopMetal2 via on [$net getName]"
        }
        return $chosen
    }

    foreach pin {VDDPHY VDD VSS} {
        set net [$block findNet $pin]
        set shapes [lmap shape [[$phy findITerm $pin] getGeometries] {
            expr {[[lindex $shape 0] getName] eq "TopMetal2" ? [lindex $shape 1] : [continue]}
        }]
        if {[llength $shapes] == 0} {
            error "pdn: the PHY has no $pin pin on TopMetal2"
        }
        set swire [odb::dbSWire_create $net ROUTED]
        foreach box $shapes {
            if {$pin eq "VDDPHY"} {
                odb::dbSBox_create $swire $top_layer [[$block getDieArea] xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
                set bterm [$block findBTerm $pin]
                if {$bterm eq "NULL"} {
                    set bterm [odb::dbBTerm_create $net $pin]
                    $bterm setSigType POWER
                    $bterm setIoType INOUT
                }
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $top_layer [[$block getDieArea] xMin] [$box yMin] \
                    [expr {[[$block getDieArea] xMin] + [$box dy]}] [$box yMax]
                $bpin setPlacementStatus FIRM
                continue
            }
            set target ""
            foreach strap [$net getSWires] {
                foreach wire [$strap getWires] {
                    if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal1"
                        && [$wire xMin] > [$phy_box xMax] + $phy_halo * $dbu
                        && [$wire yMin] <= [$box yMin] && [$wire yMax] >= [$box yMax]
                        && ($target eq "" || [$wire xMin] < [$target xMin])} {
                        set target $wire
                    }
                }
            }
            if {$target eq ""} {
                error "pdn: no $pin strap east of the PHY at its pin"
            }
            odb::dbSBox_create $swire $top_layer [$box xMin] [$box yMin] [$target xMax] [$box yMax] STRIPE
            odb::dbSBox_create $swire [crossing_via $net] [$target xCenter] [$box yCenter] STRIPE
        }
    }
}

write_db $out.odb
