set core_period 8.680
set bus_period 20.0

# TEST CONTROLS
# Scan shift and the test bypasses are off in functional mode.
set_case_analysis 0 [get_ports {scan_en test_mode}]

source constraints/bluetail_prach_compact.sdc
