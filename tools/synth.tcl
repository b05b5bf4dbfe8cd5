# ==========================================================================
# synth.tcl: gatesyn script for the ctv block
# ==========================================================================

# Words: top, netlist, report folder, SDC, then the RTL files
lassign $argv top netlist reports sdc
set sources [lrange $argv 4 end]
set platform $::env(PLATFORM_DIR)
set libs $platform/lib/NLDM

set_thread_count 4

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

# Slow corner, LVT and RVT ahead of SLVT. The first file sets the units (ps, fF).
foreach vt {LVT RVT SLVT} {
    foreach group {SIMPLE AO OA INVBUF} {
        read_liberty [lindex [glob $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
    }
    read_liberty [lindex [glob $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib] 0]
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
    read_liberty $libs/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Scan flops are swapped in after the floorplan, so registers must map to
# DFFHQNx1 or DFFHQNx2, which have a scan twin. DFFHQx4 has none. The small
# fractional cells stay out because they crowd the pins.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx3* DFFLQ* DHL* DLL*}

# --------------------------------------------------------------------------
# Design rules
# --------------------------------------------------------------------------

# Registers keep their names and polarity, so the RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# The scoreboard and lane queues are register arrays of up to 32 words of 512 bits
set_memory_limit 65536

read_rtl -top $top {*}$sources

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $sdc

# Instantiated clock gates stay, also those whose enable is always on
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# --------------------------------------------------------------------------
# Build
# --------------------------------------------------------------------------

# The inner stages beside the netlist guide the equivalence check, which
# does not decide on the full block without them. They leave the netlist
# as it was.
set stages [file join [file dirname $netlist] stages]
file delete -force $stages
synthesize -effort medium -stages $stages

report_results                  > $reports/synth_results.txt
report_cell_usage -flat         > $reports/synth_cells.txt
report_checks -group_path_count 20 > $reports/synth_paths.txt
write_register_record -flat $reports/synth_registers.tsv
write_netlist -flat $netlist
