set core_period 40.0
set bus_period 40.0
set reset_bypassed 1

# TEST CONTROLS
# Scan test at 25 MHz with the resets bypassed. scan_en falls before each
# capture cycle and rises after it, so it keeps its port budget here, and
# the shift paths, the capture paths and the scan_en edges are all timed.
set_case_analysis 1 [get_ports test_mode]

source constraints/bluetail_prach_compact.sdc

# scan_en also selects the hclk chain, so it is budgeted on hclk as well.
set_input_delay {*}$bus_outside -max [expr {0.5 * $bus_period}] -add_delay [get_ports scan_en]
set_input_delay {*}$bus_outside -min 0.0 -add_delay [get_ports scan_en]
