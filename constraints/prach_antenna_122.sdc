# 122.88 MHZ GRADE
# The partition's constraints at the grade's clk_core period. Only the
# period and the port budgets differ from the release's. The budgets are
# derived again from flat timing of the grade's layouts by the release's
# rule (doc/plan.rst, "122.88 MHz grade"). The reset's hold budget is set
# from what the top's reset tree delivers at the fast corner, so that the
# partition's hold repair adds no delay at its reset pin.
if {![info exists core_period]} {
    set core_period 8.138
}
set port_budgets {lane 1.4 coef 1.4 seq 1.2 res 1.6 sts 1.4 reset 4.3 reset_hold 0.4}

source constraints/prach_antenna.sdc
