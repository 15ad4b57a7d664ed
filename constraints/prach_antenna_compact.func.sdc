set core_period 8.680

# TEST CONTROLS
# Scan shift and the test bypasses are off in functional mode.
set_case_analysis 0 [get_ports {scan_en test_mode}]

source constraints/prach_antenna_compact.sdc
