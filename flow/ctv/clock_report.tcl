# ==========================================================================
# clock_report.tcl: clock-pin slew and port-register arrival spread
# ==========================================================================

source flow/ctv/setup.tcl
source flow/lib/common.tcl

# One corner and one mode a session, as sign-off times them
set corner $::env(CLOCK_REPORT_CORNER)
set mode   $::env(CLOCK_REPORT_MODE)
set names  {SS slow TT typical FF fast}
set corners [list [dict get $names $corner] $corner]

set ::clock_tree_built 1
read_libraries
read_db $build/clocked.odb
read_sdc constraints/ctv_$mode.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Clock-pin slew
# --------------------------------------------------------------------------

set slew_limit 54.0
set clock_pins {}
foreach pin [get_pins -hierarchical */CLK] {
    lappend clock_pins $pin
}
foreach pin [get_pins -hierarchical */clk] {
    lappend clock_pins $pin
}
set worst_slew 0.0
set worst_pin  ""
set over       {}
foreach pin $clock_pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin  [get_full_name $pin]
    }
    if {$slew > $slew_limit} {
        lappend over [list [get_full_name $pin] $slew]
    }
}

# --------------------------------------------------------------------------
# Port registers of core_clk
# --------------------------------------------------------------------------

# Registers that a data port reaches, or that reach one, through logic
# alone. Their clock arrival, midway between early and late, is compared
# with the mean of every core_clk register, which sign-off measures from.
# Measured from the port registers' own mean, route-18's farthest read
# 15 ps less than from the whole clock's.
set held   {core_clk pclk tck test_mode scan_en}
set inputs [lmap port [all_inputs] { if {[get_name $port] in $held} continue; set port }]
set port_flops {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    dict set port_flops [get_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    dict set port_flops [get_name [get_cells -of_objects $pin]] 1
}
set arrivals {}
set all_sum   0.0
set all_count 0
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    set time  [expr {($early + $late) / 2.0}]
    set all_sum [expr {$all_sum + $time}]
    incr all_count
    if {[dict exists $port_flops [get_name $cell]]} {
        dict set arrivals [get_full_name $pin] $time
    }
}
set count [dict size $arrivals]
if {$count == 0 || $all_count == 0} {
    error "clock_report: no core_clk registers found"
}
set mean      [expr {$all_sum / $all_count}]
set port_mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / $count}]
set spread 0.0
set spread_pin ""
dict for {pin time} $arrivals {
    if {abs($time - $mean) > abs($spread)} {
        set spread [expr {$time - $mean}]
        set spread_pin $pin
    }
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

set report [open $build/reports/clock_tree_${mode}_$corner.rpt w]
puts $report [format "clock_tree %s %s: clock pins %d, worst slew %.1f ps at %s, %d over %.0f ps" \
    $mode $corner [llength $clock_pins] $worst_slew $worst_pin [llength $over] $slew_limit]
puts $report [format "clock_tree %s %s: core_clk port registers %d (mean %.1f ps), registers %d (mean %.1f ps), farthest port register %+.1f ps at %s" \
    $mode $corner $count $port_mean $all_count $mean $spread $spread_pin]
foreach item [lsort -real -decreasing -index 1 $over] {
    puts $report [format "over %s %.1f" {*}$item]
}
close $report
puts [exec head -2 $build/reports/clock_tree_${mode}_$corner.rpt]
