# ==========================================================================
# floorplan.tcl: ctv die, macros, pins, scan flops, taps and grid
# ==========================================================================

source flow/ctv/setup.tcl
source flow/lib/common.tcl
source flow/lib/scan.tcl

read_libraries
read_verilog $netlist
link_design $design
timing_setup

# --------------------------------------------------------------------------
# Core size
# --------------------------------------------------------------------------

# The core is sized from the netlist for the starting utilization, counting
# every flop at the area of the scan flop that replaces it.
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}
}

set scan_area  [master_area [$db findMaster SDFHx1_ASAP7_75t_R]]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
    } elseif {[regexp {^DFFHQNx[12]_} [$master getName]]} {
        set cell_area [expr {$cell_area + $scan_area}]
    } else {
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}

set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_height [snap [expr {sqrt($core_area / $aspect_ratio)}] $row_height]
set core_width  [snap [expr {$core_area / $core_height}] $site_width]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
routing_layers

# --------------------------------------------------------------------------
# Macros, pins and scan flops
# --------------------------------------------------------------------------

source flow/ctv/macros.tcl
source flow/ctv/pins.tcl
swap_scan_flops scan_en

# --------------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------------

# Row pieces under 14 um between macros would get no tap, so they are dropped
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14.0

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------

source flow/ctv/pdn.tcl

# --------------------------------------------------------------------------
# Starting utilization
# --------------------------------------------------------------------------

set cell_area  0.0
set tap_area   0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + [master_area $master]}]
    } else {
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}
set used [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: starting utilization %.2f%% (cells and macros), %.2f%% with %.0f um2 of taps" \
    [expr {100 * $used}] [expr {100 * ($cell_area + $macro_area + $tap_area) / ($core_width * $core_height)}] $tap_area]

save_stage floorplan
