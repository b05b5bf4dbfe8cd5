# ==========================================================================
# handoff.tcl: ctv abstract and netlists for integration
# ==========================================================================

source flow/ctv/setup.tcl

set out $build/handoff
file mkdir $out
read_db $build/final/$design.odb

# --------------------------------------------------------------------------
# Abstract
# --------------------------------------------------------------------------

# Every layer that the block uses is blocked over the whole die, so the top
# routes over it only on layers that the block leaves free.
write_abstract_lef -bloat_occupied_layers $out/$design.lef

# --------------------------------------------------------------------------
# Netlists
# --------------------------------------------------------------------------

# The full netlist is the final stage's own. The second leaves out fillers,
# decaps and taps, which have no Liberty view, so a timer that reads no LEF
# can link it.
file copy -force $build/final/$design.v $out/$design.v

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $out/${design}_logic.v
puts "handoff: [llength $physical_only] physical-only masters left out of ${design}_logic.v"
