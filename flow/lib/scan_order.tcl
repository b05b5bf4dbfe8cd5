# ==========================================================================
# scan_order.tcl: scan chain order by clock leaf after the tree
# ==========================================================================

# --------------------------------------------------------------------------
# Reordering by clock leaf
# --------------------------------------------------------------------------

# Chain element that a net feeds, through buffers and inverters
proc scan_successor {net} {
    set queue [list $net]
    set found {}
    for {set i 0} {$i < [llength $queue]} {incr i} {
        foreach iterm [[lindex $queue $i] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found flop $inst
            } elseif {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
                lappend found lockup $inst
            } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
                lappend found end $inst
            } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend queue $out
                }
            }
        }
    }
    if {[llength $found] != 2} {
        error "scan: net [$net getName] feeds [expr {[llength $found] / 2}] chain elements"
    }
    return $found
}

# Buffers and inverters left without loads, and their nets
proc scan_remove_unloaded {net} {
    if {[llength [$net getBTerms]]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 0
        }
    }
    set driver [scan_net_driver $net]
    if {$driver eq ""} {
        return 0
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        return 0
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$input eq "NULL"} {
        return 1
    }
    return [expr {1 + [scan_remove_unloaded $input]}]
}

# Order of one run: from its first flop, the nearest flop on the same leaf,
# unless a flop on another leaf lies nearer by more than the penalty. The
# last flop stays last. Returns positions in the run.
proc scan_leaf_order {run leaf cell penalty} {
    set count [llength $run]
    set last  [expr {$count - 1}]
    set xs {}
    set ys {}
    foreach inst $run {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    for {set id 1} {$id < $last} {incr id} {
        lappend bucket([expr {[lindex $xs $id] / $cell}],[expr {[lindex $ys $id] / $cell}]) $id
        dict lappend leaf_left [lindex $leaf $id] $id
        lappend columns [expr {[lindex $xs $id] / $cell}]
        lappend rows [expr {[lindex $ys $id] / $cell}]
    }
    set order [list 0]
    set low_x  [tcl::mathfunc::min {*}$columns]
    set high_x [tcl::mathfunc::max {*}$columns]
    set low_y  [tcl::mathfunc::min {*}$rows]
    set high_y [tcl::mathfunc::max {*}$rows]

    set current 0
    for {set left [expr {$count - 2}]} {$left > 0} {incr left -1} {
        set x [lindex $xs $current]
        set y [lindex $ys $current]

        # Nearest on the same leaf
        set same -1
        set same_gap 0
        set name [lindex $leaf $current]
        if {[dict exists $leaf_left $name]} {
            foreach id [dict get $leaf_left $name] {
                set gap [expr {abs([lindex $xs $id] - $x) + abs([lindex $ys $id] - $y)}]
                if {$same < 0 || $gap < $same_gap} {
                    set same $id
                    set same_gap $gap
                }
            }
        }

        # Nearest of all, ring by ring
        set cx [expr {$x / $cell}]
        set cy [expr {$y / $cell}]
        set reach [expr {max($cx - $low_x, $high_x - $cx, $cy - $low_y, $high_y - $cy)}]
        set best -1
        set best_gap 0
        for {set ring 0} {$ring <= $reach} {incr ring} {
            for {set gx [expr {$cx - $ring}]} {$gx <= $cx + $ring} {incr gx} {
                if {$ring == 0 || $gx == $cx - $ring || $gx == $cx + $ring} {
                    set step 1
                } else {
                    set step [expr {2 * $ring}]
                }
                for {set gy [expr {$cy - $ring}]} {$gy <= $cy + $ring} {incr gy $step} {
                    if {![info exists bucket($gx,$gy)]} continue
                    foreach id $bucket($gx,$gy) {
                        set gap [expr {abs([lindex $xs $id] - $x) + abs([lindex $ys $id] - $y)}]
                        if {$best < 0 || $gap < $best_gap} {
                            set best $id
                            set best_gap $gap
                        }
                    }
                }
            }
            if {$best >= 0 && $best_gap <= $ring * $cell} break
        }

        if {$same >= 0 && $same_gap <= $best_gap + $penalty} {
            set best $same
        }
        set key [expr {[lindex $xs $best] / $cell}],[expr {[lindex $ys $best] / $cell}]
        set index [lsearch -exact -integer $bucket($key) $best]
        set bucket($key) [lreplace $bucket($key) $index $index]
        if {![llength $bucket($key)]} {
            unset bucket($key)
        }
        set name [lindex $leaf $best]
        set members [dict get $leaf_left $name]
        set index [lsearch -exact -integer $members $best]
        set members [lreplace $members $index $index]
        if {[llength $members]} {
            dict set leaf_left $name $members
        } else {
            dict unset leaf_left $name
        }
        lappend order $best
        set current $best
    }
    lappend order $last
    return $order
}

# Once the tree is built, the flops of each run between lockups are ordered
# again so that most scan hops join two flops on one leaf net. A hop between
# leaves sees the skew and derated latency of both branches and needs hold
# buffers at the fast corner. The order is a nearest-neighbour path that
# prefers the leaf (scan_leaf_order), so the chain still follows placement.
# The first flop of each run stays first and the last stays last, which
# keeps a synchronizer's first stage off the lockup and scan_out.
proc order_chains_by_clock {chain_file {count 16}} {
    set block [ord::get_db_block]
    set dbu     [$block getDbUnitsPerMicron]
    set cell    [expr {4 * $dbu}]
    set penalty [expr {2 * $dbu}]
    set report [list "# generated by flow/lib/scan.tcl (stitch_scan_chains); do not edit" \
        "# reordered by leaf clock net after the clock tree (order_chains_by_clock)"]
    set shared_before 0
    set shared_after  0
    set hops 0
    set removed 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set elements {}
        while {1} {
            lassign [scan_successor $net] kind inst
            if {$kind eq "end"} break
            lappend elements $kind $inst
            set net [[$inst findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet]
        }

        # Runs of flops between lockups
        set runs {}
        set run {}
        foreach {kind inst} $elements {
            if {$kind eq "flop"} {
                lappend run $inst
            } else {
                lappend runs $run
                set run {}
            }
        }
        lappend runs $run

        set ordered {}
        foreach run $runs {
            set leaf {}
            foreach inst $run {
                lappend leaf [[[$inst findITerm CLK] getNet] getName]
            }
            for {set i 1} {$i < [llength $run]} {incr i} {
                incr hops
                incr shared_before [expr {[lindex $leaf $i] eq [lindex $leaf [expr {$i - 1}]]}]
            }
            if {[llength $run] < 3} {
                lappend ordered $run
                continue
            }

            set order [scan_leaf_order $run $leaf $cell $penalty]

            # New hops: each SI onto the QN net of the flop before it
            set input [[[lindex $run 0] findITerm SI] getNet]
            set old_nets {}
            foreach inst $run {
                set si [$inst findITerm SI]
                lappend old_nets [$si getNet]
                $si disconnect
            }
            set previous ""
            set new_run {}
            foreach i $order {
                set inst [lindex $run $i]
                set si [$inst findITerm SI]
                if {$previous eq ""} {
                    $si connect $input
                } else {
                    $si connect [[$previous findITerm QN] getNet]
                }
                set previous $inst
                lappend new_run $inst
            }
            foreach old $old_nets {
                incr removed [scan_remove_unloaded $old]
            }
            lappend ordered $new_run
        }

        # Chain file
        set latches [lsearch -all -exact $elements lockup]
        set lockups [llength $latches]
        set lines {}
        set position 0
        set length 0
        set previous_root ""
        foreach run $ordered index $latches {
            set previous_leaf ""
            foreach inst $run {
                set clock [[$inst findITerm CLK] getNet]
                lassign [scan_clock_source $clock clock_sources] root fall
                lappend lines "$position flop [$inst getName] $root"
                if {$previous_leaf ne ""} {
                    incr shared_after [expr {[$clock getName] eq $previous_leaf}]
                }
                set previous_leaf [$clock getName]
                set previous_root $root
                incr position
                incr length
            }
            if {$index ne ""} {
                set latch [lindex $elements [expr {$index + 1}]]
                lappend lines "$position lockup [$latch getName] $previous_root"
                incr position
            }
        }
        lappend report "chain $chain scan_in scan_in\[$chain\] scan_out scan_out\[$chain\] length $length lockups $lockups inversions $length" \
            {*}$lines end
    }

    set file [open $chain_file w]
    puts $file [join $report "\n"]
    close $file
    puts "scan: $hops hops inside runs, $shared_before on one leaf net before reordering, $shared_after after; $removed unloaded buffers removed"
}
