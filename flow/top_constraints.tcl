# TOP CONSTRAINTS IN THE FLOW
# test_mode is static in every mode. At the top it also switches every
# flop's reset from the synchronizer to the pin, so its half-period input
# budget would put a path of over 4 ns on every reset pin, which no sign-off
# mode has. Its paths get a second cycle here. scan_en is static within a
# mode too, and its paths into the partitions' scan_en pins missed the
# period by up to 0.11 ns in the flow, which held the closing repair on
# paths that no sign-off mode times. They get a second cycle as well, and
# scan_en stays switching, so that the shift paths still get hold repair.
# A case analysis would keep buffers and slew repair off these nets, and a
# false path would leave the partitions' pins untimed. Sign-off holds both
# ports constant in each mode, so the second cycle is a bound that sign-off
# does not ask for (doc/plan.rst, "Flow-only multicycle paths").
# The AHB-Lite inputs that the slave ignores drive nothing, and their input
# delays would leave ends of paths that the timer cannot time.
if {$level eq "bluetail_prach"} {
    set_multicycle_path -setup 2 -from [get_ports test_mode]
    set_multicycle_path -hold 1 -from [get_ports test_mode]
    set_multicycle_path -setup 2 -from [get_ports scan_en]
    set_multicycle_path -hold 1 -from [get_ports scan_en]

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
