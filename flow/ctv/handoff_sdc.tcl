# ==========================================================================
# handoff_sdc.tcl: ctv constraints of one mode, written flat
# ==========================================================================

source flow/ctv/setup.tcl
source flow/ctv/handoff_constraints.tcl

set mode $::env(HANDOFF_MODE)
set out  $build/handoff

# --------------------------------------------------------------------------
# Libraries and parasitics
# --------------------------------------------------------------------------

# The port budgets count from the register nearest the mean clock arrival at
# every corner loaded, so all three corners are loaded here.
set handoff_corners {SS TT FF}
define_corners {*}$handoff_corners
foreach corner $handoff_corners {
    foreach vt {LVT RVT SLVT} {
        foreach group {SIMPLE AO OA INVBUF} {
            read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
        }
        read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]] 0]
    }
    foreach macro $macros {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

read_db $build/final/$design.odb
foreach corner $handoff_corners {
    read_spef -corner $corner $out/${design}_${corner}.spef
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

read_mode_constraints $mode
write_sdc $out/${design}_$mode.sdc
