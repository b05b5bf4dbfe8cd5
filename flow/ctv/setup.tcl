# ==========================================================================
# setup.tcl: ctv settings for every layout stage
# ==========================================================================

set design      ctv
set platform    $::env(PLATFORM_DIR)
set build       $::env(BUILD_DIR)
set netlist     $build/synth/ctv.v
set flow_sdc    constraints/ctv_layout.sdc

# Runs repeat exactly only with a fixed thread count
set_thread_count 4

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

set tech_lef    $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs   [lmap vt {R L SL} { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macros      {fakeram_256x64 fakeram_256x128 fakeram7_64x256}
# Cells that repair must not pick, as in synthesis. The fractional cells
# crowd the pins, DFFHQx4 has no scan twin, and clock gates enter only by
# hand. Scan flops enter by the swap after the floorplan, and repair may
# then size them, because the half-step loop starts at a flop that drives
# four adders.
set dont_use    {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFHQNx3* DFFLQ* DHL* DLL*}

# The delay cells are freed again for hold repair. Each scan hop from one
# flop to its neighbour needs some delay, and one delay cell replaces a
# string of buffers (65,049 hold buffers, 12.7% of the cell area, in run
# route-4).
set hold_cells  {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
# Two corners from the floorplan on: setup is repaired at SS and hold at
# both, because the fast corner binds hold.
set corners     {slow SS fast FF}
foreach {corner process} {slow SS typical TT fast FF} {
    set libs($corner) {}
    foreach vt {LVT RVT SLVT} {
        foreach group {SIMPLE AO OA INVBUF} {
            lappend libs($corner) [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib.gz]] 0]
        }
        lappend libs($corner) [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_*.lib]] 0]
    }
}

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

set utilization     0.62
set aspect_ratio    2.0
set core_margin     2.16
set site            asap7sc7p5t
set row_height      0.27
set site_width      0.054

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

set macro_halo      2.0
set back_gap        4.0
set south_strip     21.6
set lane_west       21.6
set egress_width    54.0
set cache_west      21.6
set cache_channel   30.0
set queue_gap       10.8
set corridor_min    21.6
set north_strip     5.4

# --------------------------------------------------------------------------
# Pins and layers
# --------------------------------------------------------------------------

set pin_hor_layers  M4
set pin_ver_layers  {M5 M7}
set signal_layers   M2-M7
set clock_layers    M4-M7
set max_signal_layer M7

# --------------------------------------------------------------------------
# Taps and power grid
# --------------------------------------------------------------------------

set tap_cell        TAPCELL_ASAP7_75t_R
set tap_distance    25
set top_grid_layer  M9
set mesh_pitch      5.0
set mesh_width      1.4
set m7_pitch        10.0
set bump_pitch      50.0
set bump_pad        16.0

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

set place_density   0.70

# --------------------------------------------------------------------------
# Clock trees and repair
# --------------------------------------------------------------------------

set clock_root_buffer      BUFx24_ASAP7_75t_L
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew         40
set clock_max_sink_slew    75
# Repeaters at most 100 um apart: the nets that feed clock gates spanned up
# to 164 um and their edges reached 56 ps at TT (route-13); at 150 um a
# 137 um net to four lane gates still gave 59.8 ps (route-16).
set clock_buffer_distance  100
set clock_macro_buffer     BUFx8_ASAP7_75t_L
set clock_cluster_size     30
set clock_cluster_diameter 20
set setup_margin           10
set hold_margin            3
# Percent of each slew and load limit kept in hand, for the router's last
# changes (route-5 left one pin 0.8% over after the ECO's last pass)
set slew_margin            5

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# Router rounds, not seconds, bound the runs, so that they repeat exactly
set route_rounds     20
set eco_route_rounds 8
set filler_cells {DECAP*_ASAP7_75t_R FILLER*_ASAP7_75t_R DECAP*_ASAP7_75t_L FILLER*_ASAP7_75t_L DECAP*_ASAP7_75t_SL FILLER*_ASAP7_75t_SL}
