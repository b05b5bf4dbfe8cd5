# ==========================================================================
# pdn.tcl: ctv power grid from M1 rails to the M9 mesh
# ==========================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Standard cell grid
# --------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $top_grid_layer

# Rails on M1, doubled on M2 to land the via stacks up to M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513

# --------------------------------------------------------------------------
# Mesh
# --------------------------------------------------------------------------

# M8 and M9 run parallel to M6 and M7, so each step up crosses the layer
# below. Narrow M7 straps join M6 to M8.
#
# The M9 pitch is a fifth of the bump pitch and each rail's straps are offset
# by a quarter of it from the bump columns, so every pad covers two straps of
# each rail at the same places.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
lassign [bump_array] bump_x0 bump_y0

set mesh_spacing [expr {$mesh_pitch / 2.0 - $mesh_width}]
set mesh_x [expr {fmod($bump_x0 + $mesh_pitch / 4.0 - $core_x0, $mesh_pitch)}]
set mesh_y [expr {fmod($bump_y0 + $mesh_pitch / 4.0 - $core_y0, $mesh_pitch)}]
if {$mesh_x < $mesh_width} {
    set mesh_x [expr {$mesh_x + $mesh_pitch}]
}
if {$mesh_y < $mesh_width} {
    set mesh_y [expr {$mesh_y + $mesh_pitch}]
}

add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$mesh_pitch / 2.0 - 0.544}] \
    -pitch $mesh_pitch -offset $mesh_x
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_y
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_x

# --------------------------------------------------------------------------
# Connections
# --------------------------------------------------------------------------

# pdngen's default via arrays break the deck's V6, V7 and V8 spacing, so
# those connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# --------------------------------------------------------------------------
# Macro grid
# --------------------------------------------------------------------------

# The straps over the macros land on their M4 supply rails at the core
# grid's pitch. Denser straps here left the router too few M5 and M6 tracks
# over the macros, where the cache buses cross (run route-1).
set grid_halo [expr {$macro_halo / 2.0}]
define_pdn_grid -name macros -macro -cells $macros -voltage_domains CORE \
    -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 0.300
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078

pdngen
