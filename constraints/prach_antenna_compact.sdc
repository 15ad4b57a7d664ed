# COMPACT DERIVATIVE
# The revision's constraints in the derivative's outline, with port budgets
# derived from flat timing of the derivative's first routed pair
# (doc/plan.rst, "Compact derivative"). The coefficient budget was derived
# again by the same rule when the top was laid out with the larger
# coefficient generator, whose coefficient paths used 1.48 ns. The reset's
# hold budget is what the top's reset tree delivers at the fast corner less
# the margin, so that the partition pads no delay at its reset pin.
if {![info exists port_budgets]} {
    set port_budgets {lane 1.6 coef 2.0 seq 1.4 res 2.4 sts 1.3 reset 5.1 reset_hold 0.7}
}

source constraints/prach_antenna.sdc
