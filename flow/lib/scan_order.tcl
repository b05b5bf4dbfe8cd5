# ==========================================================================
# scan_order.tcl: scan chain order by root branch and leaf
# ==========================================================================

# --------------------------------------------------------------------------
# Chain walk and leaf order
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

# --------------------------------------------------------------------------
# Root branches
# --------------------------------------------------------------------------

# Clock net after a tree cell, or "" for a cell that ends the tree
proc scan_tree_output {inst pin} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
        set out [$inst findITerm Y]
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        set out [$inst findITerm GCLK]
    } else {
        return ""
    }
    set net [$out getNet]
    return [expr {$net eq "NULL" ? "" : $net}]
}

proc scan_net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# A root branch is one cell on the first net below a clock port that feeds
# more than one cell, with everything that cell drives. The trunk down to
# that net is the root buffer and any buffers of fanout one. Each branch is
# named port/cell. Fills branch_name with the branch of every clock net and
# of every register clocked from a split net directly.
proc scan_root_branches {ports branch_name} {
    upvar 1 $branch_name branch
    set block [ord::get_db_block]
    foreach port $ports {
        set net [[$block findBTerm $port] getNet]
        while {1} {
            set loads [scan_net_loads $net]
            if {[llength $loads] != 1} {
                break
            }
            set iterm [lindex $loads 0]
            set out [scan_tree_output [$iterm getInst] [[$iterm getMTerm] getName]]
            if {$out eq ""} {
                break
            }
            set net $out
        }

        set branch(list,$port) {}
        foreach iterm $loads {
            set inst  [$iterm getInst]
            set label $port/[$inst getName]
            lappend branch(list,$port) $label
            set out [scan_tree_output $inst [[$iterm getMTerm] getName]]
            if {$out eq ""} {
                set branch(inst,[$inst getName]) $label
                continue
            }
            set queue [list $out]
            for {set i 0} {$i < [llength $queue]} {incr i} {
                set tree_net [lindex $queue $i]
                set branch(net,[$tree_net getName]) $label
                foreach load [scan_net_loads $tree_net] {
                    set next [scan_tree_output [$load getInst] [[$load getMTerm] getName]]
                    if {$next ne "" && ![info exists branch(net,[$next getName])]} {
                        lappend queue $next
                    }
                }
            }
        }
    }
}

proc scan_branch_of {inst clock branch_name} {
    upvar 1 $branch_name branch
    if {[info exists branch(net,[$clock getName])]} {
        return $branch(net,[$clock getName])
    }
    if {[info exists branch(inst,[$inst getName])]} {
        return $branch(inst,[$inst getName])
    }
    error "scan: the clock of [$inst getName] ([$clock getName]) is on no root branch"
}

proc scan_is_synchronizer {inst} {
    set name [$inst getName]
    expr {[string match *first_stage* $name] || [string match *reset_sync* $name]}
}

# Nearest of insts to a point, skipping synchronizer first stages if asked
proc scan_nearest_inst {insts x y {skip_synchronizers 0}} {
    set best ""
    set best_gap 0
    foreach inst $insts {
        if {$skip_synchronizers && [scan_is_synchronizer $inst]} {
            continue
        }
        lassign [$inst getLocation] ix iy
        set gap [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best eq "" || $gap < $best_gap} {
            set best $inst
            set best_gap $gap
        }
    }
    return $best
}

# Manhattan gap, plus the penalty for a hop between leaves
proc scan_leaf_gap {leaves penalty xs ys a b} {
    expr {abs([lindex $xs $a] - [lindex $xs $b]) + abs([lindex $ys $a] - [lindex $ys $b])
          + ([lindex $leaves $a] eq [lindex $leaves $b] ? 0 : $penalty)}
}

# 2-opt and or-opt on one run, with its first and last flops held
proc scan_shorten_run {run leaves cell penalty} {
    set xs {}
    set ys {}
    foreach inst $run {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set count [llength $run]
    set last  [expr {$count - 1}]
    set tour  {}
    set ids   {}
    for {set id 0} {$id < $count} {incr id} {
        lappend tour $id
        if {$id > 0 && $id < $last} {
            lappend ids $id
        }
    }
    set near [lrepeat $count {}]
    scan_neighbours $xs $ys $ids $cell 8 near
    foreach end [list 0 $last] {
        set by_gap [lsort -integer -index 1 [lmap id $ids {list $id [scan_gap $xs $ys $end $id]}]]
        lset near $end [lmap pair [lrange $by_gap 0 7] {lindex $pair 0}]
    }
    set segment_of [lrepeat $count 0]
    lset segment_of 0 -1
    lset segment_of $last -1
    set tour [scan_improve $xs $ys $tour $segment_of [list 1] [list [expr {$last - 1}]] $near \
        [list scan_leaf_gap $leaves $penalty]]
    return [lmap id $tour {lindex $run $id}]
}

# --------------------------------------------------------------------------
# Reordering by root branch and leaf
# --------------------------------------------------------------------------

# Once the tree is built, each chain is cut into one run for each root
# branch it holds, with a lockup latch between runs, so that it crosses
# from one branch to another as few times as it can. Flops keep their
# chain, which keeps the lengths. A run starts at its flop nearest the end
# of the run before (or scan_in) and ends at the flop nearest scan_out,
# since every branch spreads over the whole sector of a chain. In between,
# scan_leaf_order prefers hops on one leaf net, because a hop between
# leaves sees the skew and derated latency of both and needs hold buffers
# at the fast corner. 2-opt and or-opt moves then shorten the run, priced
# with the same penalty for a hop between leaves. A synchronizer's first
# stage never ends a run, as it would then feed a lockup latch or the
# scan_out gate.
proc order_chains_by_clock {chain_file {count 16}} {
    set block [ord::get_db_block]
    set db      [ord::get_db]
    set dbu     [$block getDbUnitsPerMicron]
    set cell    [expr {4 * $dbu}]
    set penalty [expr {2 * $dbu}]

    # Chains as stitched
    set ports {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set elements {}
        while {1} {
            lassign [scan_successor $net] kind inst
            if {$kind eq "end"} {
                set gates($chain) $inst
                break
            }
            lappend elements $kind $inst
            set net [[$inst findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet]
        }
        set chain_elements($chain) $elements
        foreach {kind inst} $elements {
            if {$kind ne "flop"} continue
            lassign [scan_clock_source [[$inst findITerm CLK] getNet] clock_sources] root fall
            if {$fall} {
                error "scan: falling-edge flop [$inst getName] is on chain $chain"
            }
            if {$root ni $ports} {
                lappend ports $root
            }
        }
    }

    scan_root_branches $ports branch

    set report [list "# generated by flow/lib/scan.tcl (stitch_scan_chains); do not edit" \
        "# reordered by root branch and leaf clock net after the clock tree (order_chains_by_clock)" \
        "# element lines: position, flop or lockup, instance, clock port/root branch" \
        "# a root branch is named after its top cell, one of the cells on the first net below" \
        "# the clock's root buffer that feeds more than one cell; a lockup takes the branch" \
        "# of the flop before it, whose leaf clock net it shares"]
    set hops 0
    set leaf_before 0
    set leaf_after  0
    set removed 0
    set summary {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set flops {}
        set latches {}
        foreach {kind inst} $chain_elements($chain) {
            if {$kind eq "flop"} {
                lappend flops $inst
            } else {
                lappend latches $inst
            }
        }

        # Branch, leaf and domain of each flop
        set groups {}
        set domains {}
        set previous_key ""
        set previous_leaf ""
        set crossings_before 0
        foreach inst $flops {
            set clock [[$inst findITerm CLK] getNet]
            set root [lindex [scan_clock_source $clock clock_sources] 0]
            set key [scan_branch_of $inst $clock branch]
            set leaf($inst) [$clock getName]
            set key_of($inst) $key
            if {![dict exists $groups $key]} {
                dict lappend domains $root $key
            }
            dict lappend groups $key $inst
            incr branch_size($key)
            if {$previous_key ne ""} {
                incr hops
                incr crossings_before [expr {$key ne $previous_key}]
                incr leaf_before [expr {$leaf($inst) eq $previous_leaf}]
            }
            set previous_key $key
            set previous_leaf $leaf($inst)
        }

        # Runs: domains in their stitched order, branches nearest first
        set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lassign [$gates($chain) getLocation] home_x home_y
        set runs {}
        dict for {root keys} $domains {
            while {[llength $keys]} {
                set best -1
                set best_gap 0
                for {set index 0} {$index < [llength $keys]} {incr index} {
                    set key [lindex $keys $index]
                    set sum_x 0.0
                    set sum_y 0.0
                    foreach inst [dict get $groups $key] {
                        lassign [$inst getLocation] ix iy
                        set sum_x [expr {$sum_x + $ix}]
                        set sum_y [expr {$sum_y + $iy}]
                    }
                    set size [llength [dict get $groups $key]]
                    set gap [expr {abs($sum_x / $size - $x) + abs($sum_y / $size - $y)}]
                    if {$best < 0 || $gap < $best_gap} {
                        set best $index
                        set best_gap $gap
                    }
                }
                set key  [lindex $keys $best]
                set keys [lreplace $keys $best $best]
                set members [dict get $groups $key]

                set first [scan_nearest_inst $members $x $y]
                set rest  [lsearch -all -inline -not -exact $members $first]
                if {[llength $rest]} {
                    set last [scan_nearest_inst $rest $home_x $home_y 1]
                    if {$last eq ""} {
                        if {[scan_is_synchronizer $first]} {
                            error "scan: the $key flops of chain $chain are all synchronizer first stages"
                        }
                        set last  $first
                        set first [lindex $rest 0]
                        set rest  [lrange $rest 1 end]
                    } else {
                        set rest [lsearch -all -inline -not -exact $rest $last]
                    }
                    set run [concat [list $first] $rest [list $last]]
                } elseif {[scan_is_synchronizer $first]} {
                    error "scan: the one $key flop of chain $chain is a synchronizer first stage"
                } else {
                    set run [list $first]
                    set last $first
                }
                if {[llength $run] >= 3} {
                    set leaves [lmap inst $run {set leaf($inst)}]
                    set run [lmap index [scan_leaf_order $run $leaves $cell $penalty] {lindex $run $index}]
                }
                if {[llength $run] >= 4} {
                    set leaves [lmap inst $run {set leaf($inst)}]
                    set run [scan_shorten_run $run $leaves $cell $penalty]
                }
                lappend runs $run
                lassign [$last getLocation] x y
            }
        }

        # Old connections off
        set input [[[lindex $flops 0] findITerm SI] getNet]
        set old_nets {}
        foreach inst $flops {
            set si [$inst findITerm SI]
            set net [$si getNet]
            if {$net ne $input} {
                lappend old_nets $net
            }
            $si disconnect
        }
        set gate_input [$gates($chain) findITerm A]
        lappend old_nets [$gate_input getNet]
        $gate_input disconnect
        set latch_nets {}
        foreach latch $latches {
            lappend old_nets [[$latch findITerm D] getNet]
            lappend latch_nets [[$latch findITerm Q] getNet]
            odb::dbInst_destroy $latch
        }
        foreach old $old_nets {
            incr removed [scan_remove_unloaded $old]
        }
        foreach old $latch_nets {
            if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
                odb::dbNet_destroy $old
            }
        }

        # New connections
        # Each lockup shares the leaf clock net of the flop before it, as the
        # latches of the stitching do, and is transparent while that clock
        # is low. The bit launched at a rising edge reaches the next branch
        # half a period later, which covers the skew between branches.
        set net $input
        set lines {}
        set position 0
        set lockups 0
        set crossings_after 0
        set previous ""
        foreach run $runs {
            if {$previous ne ""} {
                regexp {_(R|L|SL)$} [[$previous getMaster] getName] -> flavour
                set name scan_lockup_${chain}_$lockups
                set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_$flavour] $name]
                if {$latch eq "NULL"} {
                    error "scan: lockup latch $name exists already"
                }
                $latch setOrient [$previous getOrient]
                $latch setLocation {*}[$previous getLocation]
                $latch setPlacementStatus PLACED
                [$latch findITerm D] connect $net
                [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
                set net [odb::dbNet_create $block ${name}_q]
                [$latch findITerm Q] connect $net
                lappend lines "$position lockup $name $key_of($previous)"
                incr position
                incr lockups
            }
            foreach inst $run {
                [$inst findITerm SI] connect $net
                set qn [$inst findITerm QN]
                set net [$qn getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block scan_chain_${chain}_$position]
                    $qn connect $net
                }
                if {$previous ne ""} {
                    incr leaf_after [expr {$leaf($inst) eq $leaf($previous)}]
                    incr crossings_after [expr {$key_of($inst) ne $key_of($previous)}]
                }
                lappend lines "$position flop [$inst getName] $key_of($inst)"
                incr position
                set previous $inst
            }
        }
        $gate_input connect $net

        set length [llength $flops]
        lappend report "chain $chain scan_in scan_in\[$chain\] scan_out scan_out\[$chain\] length $length lockups $lockups inversions $length" \
            {*}$lines end
        lappend summary [format "scan: chain %2d length %4d, %d root branches, crossings %4d before and %d after, lockups %d before and %d after" \
            $chain $length [dict size $groups] $crossings_before $crossings_after [llength $latches] $lockups]
    }

    set file [open $chain_file w]
    puts $file [join $report "\n"]
    close $file
    foreach port $ports {
        set parts {}
        foreach key $branch(list,$port) {
            set size [expr {[info exists branch_size($key)] ? $branch_size($key) : 0}]
            lappend parts "[lindex [split $key /] 1] $size"
        }
        puts "scan: $port has [llength $branch(list,$port)] root branches, scan flops on each: [join $parts {, }]"
    }
    puts [join $summary "\n"]
    puts "scan: $hops hops, $leaf_before on one leaf net before reordering, $leaf_after after; $removed unloaded buffers removed"
}
