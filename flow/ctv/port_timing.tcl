# ==========================================================================
# port_timing.tcl: worst setup and hold at the block's ports, one corner
# ==========================================================================

# For the integration notes (section 8): the worst path from each clock's
# inputs and to its outputs, in func, on the final layout with the hand-off
# SPEF of the corner. One corner is loaded a session, as for the views. The
# constraints are read as sign-off reads them, port drivers included.
# PORT_CORNER is SS or FF; the report goes to reports/port_timing_CORNER.rpt.

source flow/ctv/setup.tcl

set corner $::env(PORT_CORNER)
set spef   $build/handoff/${design}_${corner}.spef
if {![file exists $spef]} {
    error "port_timing: $spef is missing (make handoff writes it)"
}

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
read_spef $spef

set ::clock_tree_built 1
read_sdc constraints/ctv_func.sdc
set_propagated_clock [all_clocks]

# Static and bounded inputs (clocks, resets, test pins) have no budget to
# report here.
set fixed {core_clk pclk tck core_rst_n presetn trst_n test_mode scan_en}
set inputs {}
foreach port [all_inputs] {
    if {[lsearch -exact $fixed [get_full_name $port]] < 0} {
        lappend inputs $port
    }
}

proc worst {kind from to} {
    set paths [find_timing_paths -path_delay $kind -from $from -to $to \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        return [list "" "" ""]
    }
    set path [lindex $paths 0]
    return [list [format "%.1f" [expr {[get_property $path slack] * 1.0}]] \
        [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}

set report $build/reports/port_timing_$corner.rpt
set out [open $report w]
puts $out "# port timing, func, corner $corner, final layout with $spef (flow/ctv/port_timing.tcl)"
puts $out [format "%-9s %-6s %-5s %9s  %s" clock side check slack_ps path]
set found 0
foreach clk {core_clk pclk tck} {
    foreach check {min max} {
        set name [expr {$check eq "min" ? "hold" : "setup"}]
        set in  [worst $check $inputs [get_clocks $clk]]
        set o   [worst $check [get_clocks $clk] [all_outputs]]
        foreach side {input output} row [list $in $o] {
            lassign $row slack start end
            if {$slack eq ""} {
                error "port_timing: no $name path on the ${side}s of $clk"
            }
            incr found
            puts $out [format "%-9s %-6s %-5s %9s  %s -> %s" $clk $side $name $slack $start $end]
        }
    }
}

# tdo and tdo_en launch on the falling edge of tck, and the next device
# samples them at the rising edge. The top budgets the board against the
# block's own delay from that falling edge at the tck pin (integration
# notes, section 3.2): the latest at SS, the earliest at FF.
set fall [expr {[get_property [get_clocks tck] period] / 2.0}]
foreach port {tdo tdo_en} {
    foreach check {max min} {
        set paths [find_timing_paths -path_delay $check -to [get_ports $port]]
        if {[llength $paths] == 0} {
            error "port_timing: no $check path to $port"
        }
        set points  [get_property [lindex $paths 0] points]
        set arrival [get_property [lindex $points end] arrival]
        incr found
        puts $out [format "%-9s %-6s %-5s %9.1f  delay from the falling edge of tck to %s" \
            tck output $check [expr {$arrival - $fall}] $port]
    }
}
close $out
puts "port_timing: $found rows in $report"
puts [exec cat $report]
