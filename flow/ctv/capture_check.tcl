# ==========================================================================
# capture_check.tcl: cross-domain hold margins with clocks pulsed together
# ==========================================================================

# Shows what the capture procedure guards against. The capture constraints
# are read without the crossing bounds, so the three clocks pulse together
# at 10 ns and every path between domains has a hold check. A tester skew
# between the clock pins larger than a path's margin breaks it.

source flow/ctv/setup.tcl
source flow/lib/common.tcl

set ::clock_tree_built 1
read_libraries
read_db $build/routed.odb
source $platform/setRC.tcl
routing_layers

set ctv_mode capture
set here constraints
source constraints/ctv_clocks.tcl
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
source constraints/ctv_ports.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set skew 50
set report $build/reports/capture_crossings.rpt
set out [open $report w]
set total 0
set under 0
foreach launch {core_clk pclk tck} {
    foreach capture {core_clk pclk tck} {
        if {$launch eq $capture} continue
        set paths [find_timing_paths -path_delay min -from [get_clocks $launch] -to [get_clocks $capture] \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 1000]
        set worst ""
        foreach path $paths {
            set slack [get_property $path slack]
            incr total
            if {$slack < $skew} {
                incr under
            }
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        puts $out [format "%-8s -> %-8s  %5d endpoints under 1 ns of hold slack, worst %s ps" \
            $launch $capture [llength $paths] $worst]
    }
}
puts $out "capture: $under of $total crossing endpoints have under $skew ps of hold slack with the clocks pulsed together"
close $out
puts [exec cat $report]
