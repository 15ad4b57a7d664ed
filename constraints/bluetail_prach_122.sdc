# 122.88 MHZ GRADE
# The top's constraints at the grade's clk_core period. Nothing else
# differs from the release's.
if {![info exists core_period]} {
    set core_period 8.138
}

source constraints/bluetail_prach.sdc
