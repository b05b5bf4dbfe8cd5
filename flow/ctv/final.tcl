# ==========================================================================
# final.tcl: ctv sign-off database, DEF and netlist
# ==========================================================================

source flow/ctv/setup.tcl
source flow/lib/common.tcl

set ::clock_tree_built 1
open_stage reroute

file mkdir $build/final
write_db      $build/final/$design.odb
write_def     $build/final/$design.def
write_verilog $build/final/$design.v
