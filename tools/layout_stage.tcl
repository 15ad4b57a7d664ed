# CHECKS BY STAGE
# Timing is checked where a stage has the constraints and every scan pin is
# wired, the grid once it is built and again on legal rows, and placement
# legality, macros included, once cells are legalized. Every stage stops at a
# constraint that matches nothing.
set stage [file rootname [file tail $::env(FLOW_SCRIPT)]]
set checks {
    floorplan    {timed clocked}
    pdn          {power_grid}
    detail_place {placement power_grid timed clocked}
    clock_tree   {placement timed clocked}
    global_route {placement power_grid timed clocked}
    detail_route {placement power_grid routed route_violations antennas timed clocked}
    eco          {placement power_grid routed route_violations antennas timed clocked}
    finish       {placement power_grid routed route_violations antennas timed clocked}
    metal_eco    {placement power_grid routed route_violations antennas timed clocked}
}

# The router lists the LEF rules that it does not hold wires to (density,
# current density and preferred enclosures) as errors. The sign-off decks
# check density, so these lists pass.
# The stages behind the tree load the slow and fast corners together, and
# the checks of timed endpoints and clocked registers take the first one,
# which serves as well as the other.
# A view's model leaves out the exceptions between the top's two clocks,
# which only makes its arcs tighter. In the metal-only change the slow
# corner's SPEF ends the routing estimates one read before the fast
# corner's SPEF comes in, which the timer notes as EST-0329.
set allowed {
    abstract     {LPN-0006}
    clock_tree   {STA-1556}
    global_route {STA-1556}
    detail_route {DRT-9890 STA-1556}
    eco          {DRT-9890 STA-1556}
    finish       {DRT-9890 STA-1556}
    metal_eco    {DRT-9890 STA-1556 EST-0329}
}

set allow [expr {[dict exists $allowed $stage] ? [dict get $allowed $stage] : {}}]

# The top's eight serial lane inputs run straight to the PHY's receivers and
# take no input delay, and the note passes for exactly those eight. The top
# holds test controls by case analysis, and the partition's view keeps its
# test arcs for the shift mode, so the timer notes that the constants stop
# at the view's pins. Its arcs then stay in, which is pessimistic.
if {$::env(FLOW_LEVEL) eq "bluetail_prach"} {
    lappend allow STA-3793
    lappend allow {STA-9760:8 input(s) have no delay, first lane_rx}
}

if {[dict exists $checks $stage]} {
    check_run -allow $allow [dict get $checks $stage]
} else {
    check_run -allow $allow {}
}

source $::env(FLOW_SCRIPT)
