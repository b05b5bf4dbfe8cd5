# ==========================================================================
# common.tcl: library loading and stage database handling
# ==========================================================================

# The layout tool's own commands (routed extraction, repair on extracted
# wires, failing-path table) stand behind procedures in tools/.
source tools/layout.tcl

# The macros have one view, which serves both corners.
proc read_libraries {} {
    global tech_lef cell_lefs macros libs corners platform dont_use hold_cells
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
    define_corners {*}[dict keys $corners]
    foreach corner [dict keys $corners] {
        foreach lib $libs($corner) {
            read_liberty -corner $corner $lib
        }
        foreach macro $macros {
            read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
        }
    }
    set_dont_use $dont_use
    unset_dont_use $hold_cells
}

# Behind the tree the port budgets count from the mean clock arrival, which
# the constraints read from ::clock_tree_built.
proc timing_setup {} {
    global flow_sdc platform
    read_sdc $flow_sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $platform/setRC.tcl
}

proc routing_layers {} {
    global signal_layers clock_layers
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc open_stage {stage} {
    global build
    read_libraries
    read_db $build/$stage.odb
    timing_setup
    routing_layers
}

proc save_stage {stage} {
    global build
    write_db      $build/$stage.odb
    write_def     $build/$stage.def
    write_verilog $build/$stage.v
}

# Round down to a grid in microns
proc snap {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}

# Bump array: centre of the lower-left bump and the bump count in x and y.
# The array is centred on the core, with every pad over it.
proc bump_array {} {
    global bump_pitch bump_pad
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set width  [expr {[$core dx] / double($dbu)}]
    set height [expr {[$core dy] / double($dbu)}]
    set columns [expr {int(floor(($width - $bump_pad) / $bump_pitch)) + 1}]
    set rows    [expr {int(floor(($height - $bump_pad) / $bump_pitch)) + 1}]
    list [expr {[$core xMin] / double($dbu) + ($width - ($columns - 1) * $bump_pitch) / 2.0}] \
         [expr {[$core yMin] / double($dbu) + ($height - ($rows - 1) * $bump_pitch) / 2.0}] $columns $rows
}
