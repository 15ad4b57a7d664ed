source flow/settings.tcl

# VIEWS
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
if {$level eq "bluetail_prach"} {
    read_lef $phy_lef
    read_lef $abstract_dir/prach_antenna.lef
}
read_def $::env(FLOW_DEF)

# CUT RESISTANCE
# Each cut layer takes the resistance that the technology LEF gives it.
set tech [ord::get_db_tech]
set cut_resistance {}
set cut 0
set lef_file [open $tech_lef]
foreach line [split [read $lef_file] \n] {
    if {[regexp {^LAYER\s+(\S+)} $line -> layer_name]} {
        set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        dict set cut_resistance $layer_name $ohms
    } elseif {[regexp {^END\s} $line]} {
        set cut 0
    }
}
close $lef_file

foreach layer [$tech getLayers] {
    if {[$layer getType] ne "CUT"} {
        continue
    }
    if {![dict exists $cut_resistance [$layer getName]]} {
        error "extraction: no resistance for cut layer [$layer getName] in $tech_lef"
    }
    $layer setResistance [dict get $cut_resistance [$layer getName]]
}
puts "extraction: cut resistance in ohms $cut_resistance"

# NOMINAL RC
set rc_rules [file dirname $kit]/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $out.nom.spef

# MAX AND MIN RC
# The rules hold one process corner. Max and min RC scale every capacitance
# by 1.12 and 0.88 through the SPEF's capacitance unit and keep the
# resistance.
proc write_scaled_spef {source target scale} {
    set input [open $source]
    set output [open $target w]
    while {[gets $input line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            puts $output "*C_UNIT [format %.4g [expr {$value * $scale}]] $unit"
            break
        }
        puts $output $line
    }
    if {[eof $input]} {
        error "extraction: no *C_UNIT line in $source"
    }
    fcopy $input $output
    close $input
    close $output
}

write_scaled_spef $out.nom.spef $out.max.spef 1.12
write_scaled_spef $out.nom.spef $out.min.spef 0.88
puts "extraction: wrote $out.nom.spef, $out.max.spef and $out.min.spef"
