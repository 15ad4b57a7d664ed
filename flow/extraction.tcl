# PARASITICS
# The router's own extractor read about 10% more capacitance than
# sign-off's on nets under 2 fF, which moved a path at the top by 42 ps
# (runs/correlation.rst). The layout is extracted by OpenROAD's extractor
# from the DEF instead, with the kit's rules and the technology LEF's cut
# resistances, and this session times the result.
write_def $out.def
set extractor [expr {[info exists ::env(FLOW_EXTRACTOR)] ? $::env(FLOW_EXTRACTOR) : "openroad"}]
exec env FLOW_DEF=$out.def FLOW_OUT=$out FLOW_THREADS=$threads \
    $extractor -no_init -no_splash -exit -threads $threads flow/extract_def.tcl > $out.extraction.log 2>@1

# Setup is timed at the slow corner on max RC and hold at the fast corner on
# min RC, the pairs of sign-off.
read_spef -corner slow $out.max.spef
read_spef -corner fast $out.min.spef
