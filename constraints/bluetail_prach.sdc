# CLOCKS
if {![info exists core_period]} {
    set core_period 8.680
}
if {![info exists bus_period]} {
    set bus_period 20.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name hclk -period $bus_period [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.6 [get_clocks hclk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
# The serial lanes go straight to the PHY's analog inputs and get neither.
set digital_inputs [get_ports {clk_core rst_core_n hclk hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready frm_* rpt_ready test_mode scan_en scan_in*}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $digital_inputs
set_load 0.020 [all_outputs]

# DESIGN RULES
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

source /opt/signoff/sdc.tcl

# FRAME AND REPORT PORTS
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 4.5 [get_ports frm_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports frm_*]
set_input_delay {*}$core_outside -max 3.5 [get_ports rpt_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports rpt_ready]
set_output_delay {*}$core_outside -max 3.5 [get_ports {rpt_valid rpt_data*}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {rpt_valid rpt_data*}]

# AHB-LITE PORTS
# hresetn is released synchronously to hclk, so it is timed as a bus input.
set bus_outside [at_mean_arrival hclk]
set bus_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set_input_delay {*}$bus_outside -max 10.0 $bus_inputs
set_input_delay {*}$bus_outside -min 0.0 $bus_inputs
set bus_outputs [get_ports {hreadyout hrdata* hresp}]
set_output_delay {*}$bus_outside -max 9.0 $bus_outputs
set_output_delay {*}$bus_outside -min 0.0 $bus_outputs

# TEST AND SCAN PORTS
# Chains 0 to 19 shift on clk_core and chain 20 on hclk. Half of the period
# is left outside, and the test controls are budgeted alike so that the flow
# builds and times their trees. The functional mode holds both controls by
# case analysis and the shift mode only test_mode.
set core_scan_inputs {test_mode scan_en}
set core_scan_outputs {}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0.0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0.0 [get_ports $core_scan_outputs]

set_input_delay {*}$bus_outside -max [expr {0.5 * $bus_period}] [get_ports {scan_in[20]}]
set_input_delay {*}$bus_outside -min 0.0 [get_ports {scan_in[20]}]
set_output_delay {*}$bus_outside -max [expr {0.5 * $bus_period}] [get_ports {scan_out[20]}]
set_output_delay {*}$bus_outside -min 0.0 [get_ports {scan_out[20]}]

# RESET
# rst_core_n is asynchronous. It clears the reset synchronizer at once and
# is released by it two clk_core edges later, so its pin path is bounded at
# the core period and has no hold check. In scan test the pin resets every
# flop past the synchronizer, so there it is timed as a clk_core input, with
# recovery and removal.
if {[info exists reset_bypassed] && $reset_bypassed} {
    set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] [get_ports rst_core_n]
    set_input_delay {*}$core_outside -min 0.0 [get_ports rst_core_n]

    # The synchronizer's own stages are still cleared straight from the pin
    # and released without regard to the clock, which they are there for.
    # Their output is deselected in scan test and they are on no chain.
    set_false_path -hold -from [get_ports rst_core_n] -to [get_pins u_reset_synchronizer.*/RESET_B]
} else {
    set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] $core_period
    set_false_path -hold -from [get_ports rst_core_n]
}

# CLOCK CROSSINGS
# An AHB-Lite request crosses as held registers with a four-phase handshake
# through two-stage synchronizers. Every path between the clocks is bounded
# at one period of the destination clock and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk] $bus_period
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
