set core_period 40.0

# TEST CONTROLS
# Scan test at 25 MHz with the resets bypassed. scan_en falls before each
# capture cycle and rises after it, so it keeps its port budget here, and
# the shift paths, the capture paths and the scan_en edges are all timed.
set_case_analysis 1 [get_ports test_mode]

source constraints/prach_antenna_compact.sdc
