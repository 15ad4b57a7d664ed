# CLOCK
if {![info exists core_period]} {
    set core_period 8.680
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# DESIGN RULES
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# PORT BUDGETS
# The setup budgets are the time that flat timing of both routed levels,
# with their extracted parasitics, used outside the partition at the slow
# corner, plus 0.5 ns and rounded up to 0.1 ns (make flat-timing). The
# margin covers the 0.3 ns that the top's port registers may move about the
# mean, and the top's wires when it is routed again. For hold an input may
# change 0.3 ns before the mean clock edge and an output must hold until
# 0.3 ns after it, the port-register spread allowed at each level, so the
# partition pads its own boundary and the top pads none of it. The flat run
# left at least 0.29 ns of that window unused.
# The budgets below are the release's. A grade's constraints set
# port_budgets before they source this file (doc/plan.rst, "Port budgets").
if {![info exists port_budgets]} {
    set port_budgets {lane 1.9 coef 1.3 seq 1.4 res 1.1 sts 1.0 reset 4.3 reset_hold -0.3}
}
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set hold_window -0.3

set_input_delay {*}$outside -max [dict get $port_budgets lane] [get_ports {lane_data* lane_valid}]
set_input_delay {*}$outside -max [dict get $port_budgets coef] [get_ports {coef_data* coef_valid}]
set_input_delay {*}$outside -max [dict get $port_budgets seq] [get_ports seq_cmd*]
set_output_delay {*}$outside -max [dict get $port_budgets res] [get_ports {res_data* res_valid res_kind}]
set_output_delay {*}$outside -max [dict get $port_budgets sts] [get_ports {sts_busy sts_saturated}]

# rst_core_n leaves the top's reset synchronizer and is released on
# clk_core, so it is budgeted like data and its recovery and removal are
# timed. Its buffer tree across the top took 3.7 ns in the flat run. Its
# hold budget is the window in the release. The grade sets it from what the
# top's reset tree delivers, so that the partition pads no delay at the pin.
set_input_delay {*}$outside -max [dict get $port_budgets reset] [get_ports rst_core_n]
set_input_delay {*}$outside -min [dict get $port_budgets reset_hold] [get_ports rst_core_n]

# scan_en and test_mode are buffered straight through the top. The
# functional mode holds both by case analysis and the shift mode only
# test_mode, and the budget here also lets the flow build their trees. The scan ports keep 55% of the period,
# which the flat run of the functional mode does not measure.
set test_budget [expr {0.55 * $core_period}]
set_input_delay {*}$outside -max $test_budget [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max $test_budget [get_ports scan_out*]

set inputs [get_ports {lane_data* lane_valid coef_data* coef_valid seq_cmd* scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min $hold_window $inputs

set outputs [get_ports {res_data* res_valid res_kind sts_busy sts_saturated scan_out*}]
set_output_delay {*}$outside -min $hold_window $outputs
