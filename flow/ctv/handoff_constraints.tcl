# ==========================================================================
# handoff_constraints.tcl: mode constraints read without port drivers
# ==========================================================================

# The top drives the block's inputs with its own cells, so the views leave
# the driving cell out. OpenROAD's write_timing_model counts a clock port's
# driver into every arc (25 ps on ASAP7), and write_sdc names the library of
# the first corner loaded, which a session at another corner lacks. The
# command is skipped while the constraints are read, and the skipped calls
# are counted.
proc read_mode_constraints {mode} {
    rename ::set_driving_cell ::handoff_set_driving_cell
    proc ::set_driving_cell {args} {
        incr ::skipped_drivers
    }
    set ::skipped_drivers 0
    set ::clock_tree_built 1
    read_sdc constraints/ctv_$mode.sdc
    set_propagated_clock [all_clocks]
    rename ::set_driving_cell {}
    rename ::handoff_set_driving_cell ::set_driving_cell

    if {$::skipped_drivers == 0} {
        error "handoff: constraints/ctv_$mode.sdc set no driving cell, so none was skipped"
    }
    puts "handoff: $mode: $::skipped_drivers set_driving_cell commands skipped"
}
