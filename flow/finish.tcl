source flow/settings.tcl

read_db $::env(FLOW_IN)
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/top_constraints.tcl

# EXTRACTION
source flow/extraction.tcl

# REPORTS
report_clock_latency -corner slow
report_clock_latency -corner fast
report_clock_skew
report_clock_skew -hold
source flow/clock_sinks.tcl
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
foreach timing_corner {slow fast} {
    report_check_types -corner $timing_corner -max_delay -min_delay -recovery -removal \
        -max_slew -max_capacitance -max_fanout
}
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $out.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format end > $out.hold.rpt
report_design_area

# HAND-OFF
# The netlist leaves out the fill cells, which carry no logic.
write_db $out.odb
write_def $out.def
write_verilog -remove_cells $fill_cells $out.v
