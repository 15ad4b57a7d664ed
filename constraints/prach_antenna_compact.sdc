# COMPACT DERIVATIVE
# The revision's constraints in the derivative's outline. Only the port
# budgets may differ from the revision's, once derived from flat timing of
# the derivative's first routed pair (doc/plan.rst, "Compact derivative").
if {![info exists port_budgets]} {
    set port_budgets {lane 1.9 coef 1.3 seq 1.4 res 1.1 sts 1.0 reset 4.3 reset_hold -0.3}
}

source constraints/prach_antenna.sdc
