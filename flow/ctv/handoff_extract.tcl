# ==========================================================================
# handoff_extract.tcl: ctv parasitics of the final layout
# ==========================================================================

source flow/ctv/setup.tcl

set out $build/handoff
file mkdir $out

# The layout is read from the final DEF, as at sign-off.
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
read_def $build/final/$design.def

# Ohms per cut, as at sign-off: the platform's via values (setRC.tcl), with
# V9 taken as V8. The technology LEF gives none.
set cut_ohms {
    V0  0.0
    V1 17.2    V2 17.2    V3 17.2
    V4 11.8    V5 11.8
    V6  8.2    V7  8.2
    V8  6.3    V9  6.3
}
foreach {layer ohms} $cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# The kit has one set of extraction rules, so the three corners share one
# extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/${design}_SS.spef
foreach corner {TT FF} {
    file copy -force $out/${design}_SS.spef $out/${design}_${corner}.spef
}
