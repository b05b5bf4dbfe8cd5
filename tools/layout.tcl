# ==========================================================================
# layout.tcl: the layout tool's own commands, behind procedures of the flow
# ==========================================================================
#
# laypnr takes OpenROAD's commands and has some of its own. The flow in
# flow/ calls only the procedures below for those, so that it names no
# command or option of one tool. flow/lib/common.tcl sources this file.

# Extraction of the routed wires, with the layout tool's option that keeps
# the result for timing (OpenROAD itself would write SPEF and read it back).
proc ctv_extract_routed {rules} {
    extract_parasitics -ext_model_file $rules -for_timing
}

# Repair on extracted wires: each round extracts, repairs setup, hold and
# limits, routes the changed nets again and is undone if it made things
# worse (laypnr's repair_routed_timing).
proc ctv_repair_routed {rules slew_margin route_rounds} {
    repair_routed_timing \
        -rounds 2 \
        -more_rounds \
        -setup_margin 0 \
        -hold_margin 2 \
        -design_args [list -slew_margin $slew_margin -cap_margin $slew_margin] \
        -extract_args [list -ext_model_file $rules] \
        -route_args [list -droute_end_iter $route_rounds]
}

# The failing endpoints of a stage, by register, as a table
proc ctv_report_failing {file} {
    report_failing_paths -format tsv -max_count 200 -file $file
}
