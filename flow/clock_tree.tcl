source flow/settings.tcl

read_db $::env(FLOW_IN)
source flow/corners.tcl
read_sdc $::env(FLOW_SDC)
source flow/top_constraints.tcl
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# ANALOG LANES
# The top's serial lanes run from their pins straight to the PHY's
# receivers, so their nets take no buffer, repair or diode.
if {$level eq "bluetail_prach"} {
    set_dont_touch [get_nets lane_r*]
}

# PORT BUFFERS
# Every switching port gets a buffer of its own, so that the partition's
# pins see the same cell whatever logic lies behind them.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
detailed_placement

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters
# take at most 8 sinks. The skew bound keeps the tree from trading skew
# for slack, which would spread the port registers.
estimate_parasitics -placement
set tree_options {}
if {$clock_buffers ne {}} {
    lappend tree_options -buf_list $clock_buffers
}
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_skew_limit {*}$tree_options

# PORT BUDGETS
# The port delays count from the mean clock arrival of the built tree. The
# flow's own hclk delay on scan_en goes first, since the SDC's delay on that
# port would otherwise replace it with an error.
set ::clock_tree_built 1
if {$level eq "bluetail_prach"} {
    unset_input_delay -clock hclk [get_ports scan_en]
}
read_sdc $::env(FLOW_SDC)
source flow/top_constraints.tcl

# REPAIR
# Hold gets a margin because the SRAM inputs ask for about 1.0 ns of hold
# at the slow corner and 0.4 ns at the fast one. At the top, hold is left
# to the routing stages: on placement estimates this stage put 755 hold
# buffers into the top, among them 1.2 ns of delay cells before
# u_report_port.rpt_data[33], whose hold slack at sign-off was then
# 0.72 ns, and that path missed setup by 0.037 ns in flat timing.
estimate_parasitics -placement
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
if {$level eq "bluetail_prach"} {
    repair_timing -setup
} else {
    repair_timing -setup -hold -hold_margin $hold_margin
}
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_latency -corner slow
report_clock_latency -corner fast
report_clock_skew
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
foreach timing_corner {slow fast} {
    report_check_types -corner $timing_corner -max_delay -min_delay -recovery -removal \
        -max_slew -max_capacitance -max_fanout
}
report_design_area
source flow/clock_sinks.tcl

write_db $out.odb
write_def $out.def
