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
# below. Narrow M7 straps join M6 to M8; M7 also carries signals, so its
# straps keep a 10 um pitch for each rail.
#
# M8 and M9 carry no signals. Their pitch is a tenth of the bump pitch, with
# 1.4 um straps 1.1 um apart (wide wires need 1.0 um), and each rail's
# straps are offset by a quarter of the pitch from the bump columns, so every
# 16 um pad covers three straps of its rail at the same places. Run route-5,
# with half as many straps (1.6 um at 10 um), dropped 2.67% on VDD and 2.83%
# on VSS at the macros farthest from a bump of their rail.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
lassign [bump_array] bump_x0 bump_y0

proc mesh_offset {origin core pitch width} {
    set offset [expr {fmod($origin + $pitch / 4.0 - $core, $pitch)}]
    if {$offset < $width} {
        set offset [expr {$offset + $pitch}]
    }
    return $offset
}

set mesh_spacing [expr {$mesh_pitch / 2.0 - $mesh_width}]
set mesh_x [mesh_offset $bump_x0 $core_x0 $mesh_pitch $mesh_width]
set mesh_y [mesh_offset $bump_y0 $core_y0 $mesh_pitch $mesh_width]
set m7_x   [mesh_offset $bump_x0 $core_x0 $m7_pitch 0.544]

add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$m7_pitch / 2.0 - 0.544}] \
    -pitch $m7_pitch -offset $m7_x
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
