# ==========================================================================
# scan.tcl: scan flop replacement by database edit
# ==========================================================================

# Each DFFHQNx1 or DFFHQNx2 becomes the SDFHx1 of its own threshold flavour,
# under its own name, with SE on the scan enable port. Until the chains are
# stitched, SI joins the net of D, so the flop captures the same value
# whichever input SE selects and no tie cells are needed. The swap runs
# before placement, so the new cells need no location.
proc swap_scan_flops {scan_enable} {
    set block  [ord::get_db_block]
    set db     [ord::get_db]
    set enable [[$block findBTerm $scan_enable] getNet]
    set count  0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx[12]_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
            continue
        }
        set name   [$inst getName]
        set nets   {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$flavour] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable
        if {[dict get $nets D] ne "NULL"} {
            [$scan findITerm SI] connect [dict get $nets D]
        }
        incr count
    }
    puts "scan: $count flops replaced by SDFHx1"
    return $count
}
