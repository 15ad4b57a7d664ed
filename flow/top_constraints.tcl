# TOP CONSTRAINTS IN THE FLOW
# test_mode changes only while the core is in reset. At the top it also
# switches every flop's reset from the synchronizer to the pin, so its
# half-period input budget would put a path of over 4 ns on every reset pin.
# Its paths get a second cycle here. Every sign-off mode holds test_mode by
# case analysis, so the second cycle relaxes nothing that sign-off times.
# scan_en paths into the partitions' scan_en pins missed the period by up to
# 0.11 ns in the flow, which held the closing repair. They get a second
# cycle as well, and scan_en stays switching, so that the shift paths still
# get hold repair. On clk_core that leaves 13.0 ns inside the design, less
# than the 20 ns that the shift mode gives scan_en at 25 MHz, and sign-off
# times the real bound on both clocks (doc/plan.rst, "Flow-only multicycle
# paths").
# A case analysis would keep buffers and slew repair off these nets, and a
# false path would leave the partitions' pins untimed.
# The AHB-Lite inputs that the slave ignores drive nothing, and their input
# delays would leave ends of paths that the timer cannot time.
if {$level eq "bluetail_prach"} {
    set_multicycle_path -setup 2 -from [get_ports test_mode]
    set_multicycle_path -hold 1 -from [get_ports test_mode]
    set_multicycle_path -setup 2 -from [get_ports scan_en]
    set_multicycle_path -hold 1 -from [get_ports scan_en]

    # scan_en also selects the hclk chain, and the shift mode budgets it on
    # hclk too. The same budget here gives that branch its hold repair. At
    # the functional periods the hclk launch into clk_core flops would be a
    # crossing bounded at 8.68 ns behind a 10 ns budget, so it is cut; the
    # clk_core launch times those flops.
    set bus_clock [at_mean_arrival hclk]
    set bus_budget [expr {0.5 * [get_property [get_clocks hclk] period]}]
    set_input_delay {*}$bus_clock -max $bus_budget -add_delay [get_ports scan_en]
    set_input_delay {*}$bus_clock -min 0.0 -add_delay [get_ports scan_en]
    set_false_path -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk_core]

    set unloaded_inputs {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
            continue
        }
        set loads [lmap iterm [$net getITerms] {
            expr {[[[$iterm getInst] getMaster] getName] eq $diode_cell ? [continue] : $iterm}
        }]
        if {$loads eq {}} {
            lappend unloaded_inputs [$bterm getName]
        }
    }
    if {$unloaded_inputs ne {}} {
        unset_input_delay -clock hclk [get_ports $unloaded_inputs]
    }
}
