# ==========================================================================
# handoff_corner.tcl: ctv Liberty view of one corner
# ==========================================================================

source flow/ctv/setup.tcl
source flow/ctv/handoff_constraints.tcl

set corner $::env(HANDOFF_CORNER)
set out    $build/handoff

# --------------------------------------------------------------------------
# One corner only
# --------------------------------------------------------------------------

# With several corners loaded, every view got the slow corner's
# clock-to-output, so each view is written by a session of its own.
foreach vt {LVT RVT SLVT} {
    foreach group {SIMPLE AO OA INVBUF} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]] 0]
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $build/final/$design.odb
read_spef $out/${design}_${corner}.spef

# --------------------------------------------------------------------------
# Functional constraints
# --------------------------------------------------------------------------

read_mode_constraints func

# --------------------------------------------------------------------------
# Model
# --------------------------------------------------------------------------

report_parasitic_annotation
write_timing_model -library_name ${design}_${corner} -cell_name $design $out/${design}_${corner}.lib
