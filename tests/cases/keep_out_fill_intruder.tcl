source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_lef $phy_lef
read_lef $abstract_dir/prach_antenna.lef
read_def $::env(FLOW_DEF)

# BAD LAYOUT
# The fill cell nearest the PHY's halo on a row beside the PHY is moved
# 21 sites west, into the halo, where the keep-out check must find it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set phy [[$block findInst u_phy] getBBox]
set halo_right [expr {[$phy xMax] + round($phy_halo * $dbu)}]
set filler NULL
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "CORE_SPACER" && [$box yMin] >= [$phy yMin] && [$box yMax] <= [$phy yMax]
            && [$box xMin] >= $halo_right && ($filler eq "NULL" || [$box xMin] < [[$filler getBBox] xMin])} {
        set filler $inst
    }
}
if {$filler eq "NULL"} {
    error "no fill cell beside the PHY"
}
lassign [$filler getLocation] x y
$filler setLocation [expr {$x - round(21 * $site_width * $dbu)}] $y
puts "moved [$filler getName] ([[$filler getMaster] getName]) from x [expr {$x / double($dbu)}] to\
    [expr {[[$filler getBBox] xMin] / double($dbu)}] um, halo ends at [expr {$halo_right / double($dbu)}] um"
write_def $out.def
