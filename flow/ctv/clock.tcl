# ==========================================================================
# clock.tcl: ctv clock trees, scan enable tree and timing repair
# ==========================================================================

source flow/ctv/setup.tcl
source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl
source flow/lib/scan_order.tcl

open_stage placed
set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Macro clock pins
# --------------------------------------------------------------------------

# The tree builder would give the 21 macros a tree of their own, clocked
# well ahead of the registers. Their clock pins leave the net for the build
# and join the nearest register leaf net of core_clk afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm clk]
    lappend macro_clocks $inst [$pin getNet]
    $pin disconnect
}

# --------------------------------------------------------------------------
# Trees
# --------------------------------------------------------------------------

# Clock wires are estimated on M5, their planned layer, and built of LVT
# buffers: the stock estimate is near three times M5's resistance.
set_wire_rc -clock -layer M5

clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -max_skew $clock_max_skew \
    -max_sink_slew $clock_max_sink_slew \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance \
    -apply_ndr root_only

# --------------------------------------------------------------------------
# Macros onto the register tree
# --------------------------------------------------------------------------

# Each macro gets a leaf buffer of its own, beside its clock pin, driven
# from the net that feeds the nearest register leaf of its own ungated
# tree. A macro clock pin loads 25 fF, as much as 40 flops: hung on a
# register leaf, it slowed that leaf's edges to 85 ps at TT and made its
# registers arrive 54 ps after the mean (route-13).
set leaf_drivers {}
foreach {inst root} $macro_clocks {
    if {[dict exists $leaf_drivers [$root getName]]} continue
    set tree [list $root]
    set leaves {}
    for {set i 0} {$i < [llength $tree]} {incr i} {
        set net [lindex $tree $i]
        set flops 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load   [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[string match BUF* $master]} {
                set out [[$load findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend tree $out
                }
            } elseif {[string match SDFH* $master]} {
                incr flops
            }
        }
        if {$flops > 0 && $net ne $root} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend leaves [$iterm getInst] $net
                }
            }
        }
    }
    if {$leaves eq {}} {
        error "clock: no leaf net of [$root getName] clocks flops"
    }
    dict set leaf_drivers [$root getName] $leaves
}

set dbu [$block getDbUnitsPerMicron]
set macro_leaf_master [[ord::get_db] findMaster $clock_macro_buffer]
set count 0
foreach {inst root} $macro_clocks {
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found px py
    set best ""
    set best_distance 1e18
    foreach {driver net} [dict get $leaf_drivers [$root getName]] {
        lassign [$driver getLocation] dx dy
        set distance [expr {abs($dx - $px) + abs($dy - $py)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    set feed [[$best findITerm A] getNet]

    set buffer [odb::dbInst_create $block $macro_leaf_master clkbuf_macro_$count]
    set net    [odb::dbNet_create $block clknet_macro_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net

    # Beside the pin, outside the macro and its halo
    set box [$inst getBBox]
    set gap [expr {int(($macro_halo + 1.0) * $dbu)}]
    if {$px - [$box xMin] < [$box xMax] - $px} {
        set bx [expr {[$box xMin] - $gap - [$macro_leaf_master getWidth]}]
    } else {
        set bx [expr {[$box xMax] + $gap}]
    }
    $buffer setLocation $bx $py
    $buffer setPlacementStatus PLACED
    incr count
}
puts "clock: $count macro clock pins on leaf buffers of their own ($clock_macro_buffer)"

# --------------------------------------------------------------------------
# Scan order by leaf
# --------------------------------------------------------------------------

order_chains_by_clock $build/scan_chains.txt

# --------------------------------------------------------------------------
# Constraints after the tree
# --------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers once the tree
# is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -copy_registers off
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew
report_stage clock $reports

save_stage clocked
