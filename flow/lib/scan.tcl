# ==========================================================================
# scan.tcl: scan flop replacement and chain stitching by database edit
# ==========================================================================

# Each DFFHQNx1 or DFFHQNx2 becomes the SDFHx1 of its own threshold flavour,
# under its own name, with SE on the scan enable port. Until the chains are
# stitched, SI joins the net of D, so the flop captures the same value
# whichever input SE selects and no tie cells are needed. The swap runs
# before placement, so the new cells need no location.
#
# A flop clocked on the falling edge stays a plain flop. At the head of a
# chain it would take scan_in on the edge where the tester changes it (the
# scan ports' budget is half the test period), and anywhere behind a
# rising-edge flop it would add no shift cycle. The design has one, the
# TAP's tdo register, which the TAP's own tests reach.
proc swap_scan_flops {scan_enable} {
    set block  [ord::get_db_block]
    set db     [ord::get_db]
    set enable [[$block findBTerm $scan_enable] getNet]
    set count  0
    set kept   {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx[12]_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
            continue
        }
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL"} {
            error "scan: flop [$inst getName] has no clock"
        }
        lassign [scan_clock_source $clock clock_sources] root fall
        if {$fall} {
            lappend kept [$inst getName]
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
    puts "scan: $count flops replaced by SDFHx1, [llength $kept] falling-edge flops kept: [join $kept {, }]"
    return $count
}

# --------------------------------------------------------------------------
# Chain stitching
# --------------------------------------------------------------------------

proc scan_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Clock port of a clock net, traced back through clock gates, buffers and
# inverters, and 1 when an odd number of inverters lies on the way
proc scan_clock_source {net cache_name} {
    upvar 1 $cache_name cache
    set name [$net getName]
    if {[info exists cache($name)]} {
        return $cache($name)
    }
    set driver [scan_net_driver $net]
    if {$driver eq ""} {
        set ports [$net getBTerms]
        if {[llength $ports] != 1 || [[lindex $ports 0] getIoType] ne "INPUT"} {
            error "scan: clock net $name has neither a driver nor an input port"
        }
        set source [list [[lindex $ports 0] getName] 0]
    } else {
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set input CLK
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set input A
        } else {
            error "scan: clock net $name is driven by [$inst getName] ($master)"
        }
        set upstream [[$inst findITerm $input] getNet]
        if {$upstream eq "NULL"} {
            error "scan: pin $input of [$inst getName] on the clock of $name is open"
        }
        lassign [scan_clock_source $upstream cache] port fall
        if {[regexp {^(INV|CKINV)} $master]} {
            set fall [expr {!$fall}]
        }
        set source [list $port $fall]
    }
    set cache($name) $source
    return $source
}

proc scan_gap {xs ys a b} {
    expr {abs([lindex $xs $a] - [lindex $xs $b]) + abs([lindex $ys $a] - [lindex $ys $b])}
}

# Nearest-neighbour order from node start, searched ring by ring on a grid
proc scan_nearest_order {xs ys ids start cell} {
    foreach id $ids {
        set gx [expr {[lindex $xs $id] / $cell}]
        set gy [expr {[lindex $ys $id] / $cell}]
        lappend bucket($gx,$gy) $id
        lappend columns $gx
        lappend rows $gy
    }
    set low_x  [tcl::mathfunc::min {*}$columns]
    set high_x [tcl::mathfunc::max {*}$columns]
    set low_y  [tcl::mathfunc::min {*}$rows]
    set high_y [tcl::mathfunc::max {*}$rows]

    set x [lindex $xs $start]
    set y [lindex $ys $start]
    set order {}
    set left [llength $ids]
    while {$left > 0} {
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
                    if {![info exists bucket($gx,$gy)]} {
                        continue
                    }
                    foreach id $bucket($gx,$gy) {
                        set gap [expr {abs([lindex $xs $id] - $x) + abs([lindex $ys $id] - $y)}]
                        if {$best < 0 || $gap < $best_gap} {
                            set best $id
                            set best_gap $gap
                        }
                    }
                }
            }
            if {$best >= 0 && $best_gap <= $ring * $cell} {
                break
            }
        }
        set x [lindex $xs $best]
        set y [lindex $ys $best]
        set key [expr {$x / $cell}],[expr {$y / $cell}]
        set index [lsearch -exact -integer $bucket($key) $best]
        set bucket($key) [lreplace $bucket($key) $index $index]
        if {![llength $bucket($key)]} {
            unset bucket($key)
        }
        lappend order $best
        incr left -1
    }
    return $order
}

# Out-and-back order that ends next to node stop. The nodes on one side
# of the line from stop to their centre go out in bands across that line,
# and the others come back the same way. A nearest-neighbour order in a
# long sector uses up both sides on the way out and jumps back at the end.
proc scan_loop_order {xs ys ids start stop band} {
    set tx [lindex $xs $stop]
    set ty [lindex $ys $stop]
    set sum_x 0.0
    set sum_y 0.0
    foreach id $ids {
        set sum_x [expr {$sum_x + [lindex $xs $id]}]
        set sum_y [expr {$sum_y + [lindex $ys $id]}]
    }
    set ux [expr {$sum_x / [llength $ids] - $tx}]
    set uy [expr {$sum_y / [llength $ids] - $ty}]
    set norm [expr {hypot($ux, $uy)}]
    if {$norm == 0} {
        set ux 1.0
        set uy 0.0
    } else {
        set ux [expr {$ux / $norm}]
        set uy [expr {$uy / $norm}]
    }

    set across {}
    foreach id $ids {
        set dx [expr {[lindex $xs $id] - $tx}]
        set dy [expr {[lindex $ys $id] - $ty}]
        lappend across [list $id [expr {int(floor(($dx * $ux + $dy * $uy) / $band))}] [expr {$uy * $dx - $ux * $dy}]]
    }
    set across [lsort -real -index 2 $across]
    set half   [expr {[llength $across] / 2}]
    set sides  [list [lrange $across 0 [expr {$half - 1}]] [lrange $across $half end]]
    set start_side [expr {$uy * ([lindex $xs $start] - $tx) - $ux * ([lindex $ys $start] - $ty)}]
    if {$half > 0 && $start_side > [lindex $across $half 2]} {
        set sides [lreverse $sides]
    }

    set order {}
    foreach side $sides direction {-increasing -decreasing} {
        set keyed [lmap item $side {
            lassign $item id row offset
            list $id $row [expr {$row % 2 ? -$offset : $offset}]
        }]
        foreach item [lsort -integer $direction -index 1 [lsort -real -index 2 $keyed]] {
            lappend order [lindex $item 0]
        }
    }
    return $order
}

proc scan_path_length {xs ys tour} {
    set length 0
    set previous [lindex $tour 0]
    foreach node [lrange $tour 1 end] {
        incr length [scan_gap $xs $ys $previous $node]
        set previous $node
    }
    return $length
}

# Nearest neighbours of each node, nearest first
proc scan_neighbours {xs ys ids cell count near_name} {
    upvar 1 $near_name near
    foreach id $ids {
        lappend bucket([expr {[lindex $xs $id] / $cell}],[expr {[lindex $ys $id] / $cell}]) $id
    }
    set wanted [expr {min($count, [llength $ids] - 1)}]
    foreach id $ids {
        set x  [lindex $xs $id]
        set y  [lindex $ys $id]
        set cx [expr {$x / $cell}]
        set cy [expr {$y / $cell}]
        set found {}
        for {set ring 0} {1} {incr ring} {
            for {set gx [expr {$cx - $ring}]} {$gx <= $cx + $ring} {incr gx} {
                if {$ring == 0 || $gx == $cx - $ring || $gx == $cx + $ring} {
                    set step 1
                } else {
                    set step [expr {2 * $ring}]
                }
                for {set gy [expr {$cy - $ring}]} {$gy <= $cy + $ring} {incr gy $step} {
                    if {![info exists bucket($gx,$gy)]} {
                        continue
                    }
                    foreach other $bucket($gx,$gy) {
                        if {$other != $id} {
                            lappend found [list $other [expr {abs([lindex $xs $other] - $x) + abs([lindex $ys $other] - $y)}]]
                        }
                    }
                }
            }
            if {[llength $found] >= $wanted} {
                set found [lsort -integer -index 1 $found]
                if {[lindex $found [expr {$wanted - 1}] 1] <= $ring * $cell} {
                    break
                }
            }
        }
        lset near $id [lmap pair [lrange $found 0 [expr {$wanted - 1}]] {lindex $pair 0}]
    }
}

proc scan_reverse {tour_name pos_name low high} {
    upvar 1 $tour_name tour $pos_name pos
    if {$high <= $low} {
        return
    }
    set piece [lreverse [lrange $tour $low $high]]
    set tour [lreplace $tour[set tour {}] $low $high {*}$piece]
    for {set index $low} {$index <= $high} {incr index} {
        lset pos [lindex $tour $index] $index
    }
}

# Shortens a path by 2-opt and or-opt moves. The two end nodes stay, and
# every move keeps each clock segment on its own run of positions, so a
# segment keeps its place in the chain. A move is priced by the command
# prefix price, called with xs, ys and two nodes.
proc scan_improve {xs ys tour segment_of first last near {price scan_gap}} {
    set pos [lrepeat [llength $xs] -1]
    set index 0
    foreach node $tour {
        lset pos $node $index
        incr index
    }
    set start  [lindex $tour 0]
    set stop   [lindex $tour end]
    set queue  $tour
    set queued [lrepeat [llength $xs] 0]
    foreach node $queue {
        lset queued $node 1
    }

    while {[llength $queue]} {
        set a [lindex $queue end]
        set queue [lreplace $queue[set queue {}] end end]
        lset queued $a 0
        set i [lindex $pos $a]
        set segment [lindex $segment_of $a]
        set low  [lindex $first $segment]
        set high [lindex $last $segment]
        set touched {}

        # 2-opt, with a new edge from a to a near node c
        if {$a == $start} {
            set sides next
        } elseif {$a == $stop} {
            set sides previous
        } else {
            set sides {next previous}
        }
        foreach side $sides {
            if {$side eq "next"} {
                set b [lindex $tour [expr {$i + 1}]]
            } else {
                set b [lindex $tour [expr {$i - 1}]]
            }
            set old [{*}$price $xs $ys $a $b]
            foreach c [lindex $near $a] {
                set new [{*}$price $xs $ys $a $c]
                if {$new >= $old} {
                    break
                }
                set j [lindex $pos $c]
                if {$side eq "next"} {
                    set e [lindex $tour [expr {$j + 1}]]
                    if {$j > $i} {
                        set range [list [expr {$i + 1}] $j]
                    } else {
                        set range [list [expr {$j + 1}] $i]
                    }
                } else {
                    set e [lindex $tour [expr {$j - 1}]]
                    if {$j < $i} {
                        set range [list $j [expr {$i - 1}]]
                    } else {
                        set range [list $i [expr {$j - 1}]]
                    }
                }
                if {$new + [{*}$price $xs $ys $b $e] < $old + [{*}$price $xs $ys $c $e]} {
                    scan_reverse tour pos {*}$range
                    set touched [list $a $b $c $e]
                    break
                }
            }
            if {[llength $touched]} {
                break
            }
        }

        # Or-opt, moving a run of one to three nodes from a onward
        if {![llength $touched] && $segment >= 0} {
            for {set length 1} {$length <= 3 && $i + $length - 1 <= $high} {incr length} {
                set end  [expr {$i + $length - 1}]
                set tail [lindex $tour $end]
                set p    [lindex $tour [expr {$i - 1}]]
                set n    [lindex $tour [expr {$end + 1}]]
                set saved [expr {[{*}$price $xs $ys $p $a] + [{*}$price $xs $ys $tail $n] - [{*}$price $xs $ys $p $n]}]
                if {$saved <= 0} {
                    continue
                }
                foreach {near_end far_end} [list $a $tail $tail $a] {
                    foreach c [lindex $near $near_end] {
                        set joint [{*}$price $xs $ys $near_end $c]
                        if {$joint >= $saved} {
                            break
                        }
                        set j [lindex $pos $c]
                        if {$j >= $i && $j <= $end} {
                            continue
                        }
                        # The run goes between positions gap and gap + 1,
                        # either right after c or right before it
                        foreach gap [list $j [expr {$j - 1}]] {
                            if {$gap >= $i - 1 && $gap <= $end} {
                                continue
                            }
                            if {$gap < $low - 1 || $gap > $high} {
                                continue
                            }
                            set u [lindex $tour $gap]
                            set v [lindex $tour [expr {$gap + 1}]]
                            if {$gap == $j} {
                                set cost [expr {$joint + [{*}$price $xs $ys $far_end $v] - [{*}$price $xs $ys $u $v]}]
                                set leading $near_end
                            } else {
                                set cost [expr {$joint + [{*}$price $xs $ys $u $far_end] - [{*}$price $xs $ys $u $v]}]
                                set leading $far_end
                            }
                            if {$cost >= $saved} {
                                continue
                            }
                            # Two reversals move the run reversed, a third
                            # turns it round when a must lead
                            if {$gap > $end} {
                                scan_reverse tour pos $i $gap
                                scan_reverse tour pos $i [expr {$gap - $length}]
                                set placed [expr {$gap - $length + 1}]
                            } else {
                                scan_reverse tour pos [expr {$gap + 1}] $end
                                scan_reverse tour pos [expr {$gap + $length + 1}] $end
                                set placed [expr {$gap + 1}]
                            }
                            if {$leading == $a} {
                                scan_reverse tour pos $placed [expr {$placed + $length - 1}]
                            }
                            set touched [list $a $tail $p $n $u $v]
                            break
                        }
                        if {[llength $touched]} {
                            break
                        }
                    }
                    if {[llength $touched]} {
                        break
                    }
                }
                if {[llength $touched]} {
                    break
                }
            }
        }

        foreach node $touched {
            if {![lindex $queued $node]} {
                lset queued $node 1
                lappend queue $node
            }
        }
    }
    return $tour
}

proc scan_is_constant {net} {
    set driver [scan_net_driver $net]
    if {$driver eq ""} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] ne "OUTPUT"} {
                return 0
            }
        }
        return 1
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIELO* $master]} {
        return 1
    }
    if {[regexp {^(BUF|HB)} $master]} {
        set input [[$inst findITerm A] getNet]
        return [expr {$input eq "NULL" || [scan_is_constant $input]}]
    }
    return 0
}

# Unread constant net and its tie cell or buffers
proc scan_remove_unread {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set driver [scan_net_driver $net]
    odb::dbNet_destroy $net
    if {$driver ne ""} {
        set inst  [$driver getInst]
        set input [$inst findITerm A]
        set input [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        if {$input ne "NULL"} {
            scan_remove_unread $input
        }
    }
}

proc stitch_scan_chains {chain_file {count 16}} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set dbu   [$block getDbUnitsPerMicron]
    set cell  [expr {4 * $dbu}]

    # Ports
    set test_mode [$block findBTerm test_mode]
    if {$test_mode eq "NULL" || [$test_mode getNet] eq "NULL"} {
        error "scan: port test_mode is missing or open"
    }
    for {set chain 0} {$chain < $count} {incr chain} {
        foreach side {scan_in scan_out} {
            set port [$block findBTerm "$side\[$chain\]"]
            if {$port eq "NULL"} {
                error "scan: port $side\[$chain\] is missing"
            }
            set box [$port getBBox]
            dict set ports $side $chain [list $port \
                [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    foreach master_name {AND2x2_ASAP7_75t_R DLLx1_ASAP7_75t_R DLLx1_ASAP7_75t_L DLLx1_ASAP7_75t_SL} {
        if {[$db findMaster $master_name] eq "NULL"} {
            error "scan: cell $master_name is not in the libraries"
        }
    }
    set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
    set core        [$block getCoreArea]

    # Flops and their clock sources
    set insts {}
    set xs    {}
    set ys    {}
    set roots {}
    set falls {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL"} {
            error "scan: flop [$inst getName] has no clock"
        }
        lassign [scan_clock_source $clock clock_sources] root fall
        set box [$inst getBBox]
        lappend insts $inst
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend roots $root
        lappend falls $fall
        dict incr root_count $root
    }
    set total [llength $insts]
    if {$total < $count} {
        error "scan: $total flops for $count chains"
    }

    # Chain ends as path nodes after the flops: scan_in pin, then the AND
    # gate's place by the scan_out pin
    set centre_x 0
    set centre_y 0
    for {set chain 0} {$chain < $count} {incr chain} {
        lassign [dict get $ports scan_in $chain] port x y
        lappend xs $x
        lappend ys $y
        set centre_x [expr {$centre_x + $x}]
        set centre_y [expr {$centre_y + $y}]
        lassign [dict get $ports scan_out $chain] port x y
        set gate_x [expr {$x - [$gate_master getWidth] / 2}]
        set gate_y [$core yMin]
        dict set gate_place $chain [list $gate_x $gate_y]
        lappend xs $x
        lappend ys [expr {$gate_y + [$gate_master getHeight] / 2}]
        set centre_x [expr {$centre_x + $x}]
        set centre_y [expr {$centre_y + $y}]
    }
    set centre_x [expr {$centre_x / (2.0 * $count)}]
    set centre_y [expr {$centre_y / (2.0 * $count)}]

    # Sectors
    # Flops are sorted by their bearing from the scan pins and cut into
    # sectors of equal count, so each chain starts and ends by its pins.
    # Sectors are taken counterclockwise from the east, and the chains from
    # the east end of the pin row, so chains do not cross at the pins.
    set sizes {}
    for {set sector 0} {$sector < $count} {incr sector} {
        lappend sizes [expr {$total / $count + ($sector < $total % $count)}]
    }
    set bearings {}
    for {set id 0} {$id < $total} {incr id} {
        lappend bearings [list $id [expr {atan2([lindex $ys $id] - $centre_y, [lindex $xs $id] - $centre_x)}]]
    }
    set by_bearing [lmap pair [lsort -real -index 1 $bearings] {lindex $pair 0}]
    set first_sector_of [lrepeat $total 0]
    set sector 0
    set filled 0
    foreach id $by_bearing {
        if {$filled == [lindex $sizes $sector]} {
            incr sector
            set filled 0
        }
        lset first_sector_of $id $sector
        dict lappend root_members [lindex $roots $id] $id
        incr filled
    }

    # Clock domains other than the largest go whole into one sector each,
    # the one that holds their median flop or the nearest with room.
    set by_count [lsort -integer -decreasing -index 1 [lmap {root size} $root_count {list $root $size}]]
    set main [lindex $by_count 0 0]
    set room $sizes
    set falling [lrepeat $count 0]
    set minor_sector {}
    foreach pair [lrange $by_count 1 end] {
        set root [lindex $pair 0]
        set members [dict get $root_members $root]
        set has_fall 0
        foreach id $members {
            set has_fall [expr {$has_fall || [lindex $falls $id]}]
        }
        set home [lindex $first_sector_of [lindex $members [expr {[llength $members] / 2}]]]
        set chosen -1
        for {set step 0} {$step < $count && $chosen < 0} {incr step} {
            foreach sector [list [expr {$home - $step}] [expr {$home + $step}]] {
                if {$sector < 0 || $sector >= $count} {
                    continue
                }
                if {[lindex $room $sector] >= [llength $members] && !($has_fall && [lindex $falling $sector])} {
                    set chosen $sector
                    break
                }
            }
        }
        if {$chosen < 0} {
            error "scan: the [llength $members] flops on $root fit in no chain"
        }
        lset room $chosen [expr {[lindex $room $chosen] - [llength $members]}]
        if {$has_fall} {
            lset falling $chosen 1
        }
        dict set minor_sector $root $chosen
    }
    for {set sector 0} {$sector < $count} {incr sector} {
        set sector_members($sector) {}
    }
    dict for {root sector} $minor_sector {
        lappend sector_members($sector) {*}[dict get $root_members $root]
    }
    set sector 0
    foreach id [dict get $root_members $main] {
        while {[lindex $room $sector] == 0} {
            incr sector
        }
        lset room $sector [expr {[lindex $room $sector] - 1}]
        lappend sector_members($sector) $id
    }

    set chain_order [lsort -integer -decreasing -index 1 [lmap chain [lsort -integer [dict keys [dict get $ports scan_in]]] {
        list $chain [lindex [dict get $ports scan_in $chain] 1]
    }]]

    # Order of each chain
    # Each clock domain is one run of the chain. A domain with falling-edge
    # flops goes first, with those flops ahead of its rising-edge flops: a
    # falling-edge flop behind a rising-edge one would add no shift cycle,
    # and a lockup latch ahead of it would open on the edge it captures on.
    set near [lrepeat [llength $xs] {}]
    set total_gap 0
    set port_gap 0
    set longest 0
    set chains {}
    set sector 0
    foreach sector_chain $chain_order {
        set chain [lindex $sector_chain 0]
        set members $sector_members($sector)
        incr sector
        set start [expr {$total + 2 * $chain}]
        set stop  [expr {$start + 1}]

        set groups {}
        foreach id $members {
            dict lappend groups [lindex $roots $id] $id
        }
        set fall_roots {}
        set minor_roots {}
        dict for {root ids} $groups {
            set sum_x 0
            set sum_y 0
            set has_fall 0
            foreach id $ids {
                set sum_x [expr {$sum_x + [lindex $xs $id]}]
                set sum_y [expr {$sum_y + [lindex $ys $id]}]
                set has_fall [expr {$has_fall || [lindex $falls $id]}]
            }
            if {$has_fall} {
                lappend fall_roots $root
            } elseif {$root ne $main} {
                set gap [expr {abs($sum_x / [llength $ids] - [lindex $xs $start]) + abs($sum_y / [llength $ids] - [lindex $ys $start])}]
                lappend minor_roots [list $root $gap]
            }
        }
        if {[llength $fall_roots] > 1} {
            error "scan: chain $chain holds falling-edge flops of [join $fall_roots { and }]"
        }
        set root_order [concat $fall_roots [lmap pair [lsort -real -index 1 $minor_roots] {lindex $pair 0}]]
        if {[dict exists $groups $main] && $main ni $root_order} {
            lappend root_order $main
        }
        set segments {}
        foreach root $root_order {
            set falling_ids {}
            set rising_ids {}
            foreach id [dict get $groups $root] {
                if {[lindex $falls $id]} {
                    lappend falling_ids $id
                } else {
                    lappend rising_ids $id
                }
            }
            foreach ids [list $falling_ids $rising_ids] {
                if {[llength $ids]} {
                    lappend segments $ids
                }
            }
        }

        set tour [list $start]
        set segment_of [lrepeat [llength $xs] -1]
        set first {}
        set last {}
        set segment 0
        foreach ids $segments {
            lappend first [llength $tour]
            set tour [concat $tour [scan_nearest_order $xs $ys $ids [lindex $tour end] $cell]]
            lappend last [expr {[llength $tour] - 1}]
            foreach id $ids {
                lset segment_of $id $segment
            }
            if {[llength $ids] > 1} {
                scan_neighbours $xs $ys $ids $cell 8 near
            }
            incr segment
        }
        lappend tour $stop

        # Near lists for the pins
        foreach end [list $start $stop] ids [list [lindex $segments 0] [lindex $segments end]] {
            set by_gap [lsort -integer -index 1 [lmap id $ids {list $id [scan_gap $xs $ys $end $id]}]]
            lset near $end [lmap pair [lrange $by_gap 0 7] {lindex $pair 0}]
        }

        # Two starting orders, the shorter kept
        set before [lrange $tour 0 [expr {[lindex $first end] - 1}]]
        set looped [concat $before [scan_loop_order $xs $ys [lindex $segments end] [lindex $before end] $stop $cell] $stop]
        set best_length -1
        foreach candidate [list $tour $looped] {
            set candidate [scan_improve $xs $ys $candidate $segment_of $first $last $near]
            set length [scan_path_length $xs $ys $candidate]
            if {$best_length < 0 || $length < $best_length} {
                set best_length $length
                set best $candidate
            }
        }
        set tour $best

        # A synchronizer's first stage may feed its second stage only. The
        # scan mux is held off in the functional mode, but a lockup latch
        # or the scan_out gate would be a live load, so the nearest other
        # flop of the run is moved to the end of a run that ends at either.
        for {set segment 0} {$segment < [llength $segments]} {incr segment} {
            set root [lindex $roots [lindex $segments $segment 0]]
            set next [expr {$segment + 1}]
            if {$next < [llength $segments] && [lindex $roots [lindex $segments $next 0]] eq $root} {
                continue
            }
            set low  [lindex $first $segment]
            set high [lindex $last $segment]
            for {set index $high} {$index >= $low} {incr index -1} {
                set name [[lindex $insts [lindex $tour $index]] getName]
                if {![string match *first_stage* $name] && ![string match *reset_sync* $name]} {
                    break
                }
            }
            if {$index < $low} {
                error "scan: the $root flops of chain $chain are all synchronizer first stages"
            }
            if {$index < $high} {
                set moved [lindex $tour $index]
                set tour [linsert [lreplace $tour $index $index] $high $moved]
            }
        }

        for {set index 1} {$index < [llength $tour]} {incr index} {
            set gap [scan_gap $xs $ys [lindex $tour [expr {$index - 1}]] [lindex $tour $index]]
            set total_gap [expr {$total_gap + $gap}]
            if {$index == 1 || $index == [llength $tour] - 1} {
                set port_gap [expr {$port_gap + $gap}]
            }
            set longest [expr {max($longest, $gap)}]
        }
        dict set chains $chain [lrange $tour 1 end-1]
    }

    # Connections
    # SDFHx has only QN, so every flop inverts and the next SI takes QN.
    set report [list "# generated by flow/lib/scan.tcl (stitch_scan_chains); do not edit"]
    set lockup_total 0
    set lengths {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set scan_in [lindex [dict get $ports scan_in $chain] 0]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$scan_in getName]]
            $scan_in connect $net
        }
        set lines {}
        set position 0
        set lockups 0
        set previous ""
        foreach id [dict get $chains $chain] {
            set inst [lindex $insts $id]
            set root [lindex $roots $id]
            if {$previous ne "" && [lindex $roots $previous] ne $root} {
                set launch [lindex $insts $previous]
                regexp {_(R|L|SL)$} [[$launch getMaster] getName] -> flavour
                set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_$flavour] scan_lockup_${chain}_$lockups]
                if {$latch eq "NULL"} {
                    error "scan: lockup latch scan_lockup_${chain}_$lockups exists already"
                }
                $latch setOrient [$launch getOrient]
                $latch setLocation {*}[$launch getLocation]
                $latch setPlacementStatus PLACED
                [$latch findITerm D] connect $net
                [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
                set net [odb::dbNet_create $block scan_lockup_${chain}_${lockups}_q]
                [$latch findITerm Q] connect $net
                lappend lines "$position lockup [$latch getName] [lindex $roots $previous]"
                incr position
                incr lockups
            }
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $net
            set qn [$inst findITerm QN]
            set net [$qn getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block scan_chain_${chain}_$position]
                $qn connect $net
            }
            lappend lines "$position flop [$inst getName] $root"
            incr position
            set previous $id
        }

        # scan_out, held at 0 while test_mode is low
        set scan_out [lindex [dict get $ports scan_out $chain] 0]
        set port_net [$scan_out getNet]
        if {$port_net eq "NULL"} {
            set port_net [odb::dbNet_create $block [$scan_out getName]]
            $scan_out connect $port_net
        } else {
            if {![scan_is_constant $port_net]} {
                error "scan: [$scan_out getName] is driven by logic, not by a constant"
            }
            set readers [expr {[llength [$port_net getBTerms]] - 1}]
            foreach iterm [$port_net getITerms] {
                incr readers [$iterm isInputSignal]
            }
            if {$readers > 0} {
                $scan_out disconnect
                set port_net [odb::dbNet_create $block scan_out_gate_${chain}_y]
                $scan_out connect $port_net
            } else {
                set driver [scan_net_driver $port_net]
                if {$driver ne ""} {
                    set constant [$driver getInst]
                    set input [$constant findITerm A]
                    set input [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
                    odb::dbInst_destroy $constant
                    if {$input ne "NULL"} {
                        scan_remove_unread $input
                    }
                }
            }
        }
        set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
        if {$gate eq "NULL"} {
            error "scan: gate scan_out_gate_$chain exists already"
        }
        $gate setLocation {*}[dict get $gate_place $chain]
        $gate setPlacementStatus PLACED
        [$gate findITerm A] connect $net
        [$gate findITerm B] connect [$test_mode getNet]
        [$gate findITerm Y] connect $port_net

        set length [llength [dict get $chains $chain]]
        lappend report "chain $chain scan_in scan_in\[$chain\] scan_out scan_out\[$chain\] length $length lockups $lockups inversions $length" \
            {*}$lines end
        lappend lengths $length
        incr lockup_total $lockups
    }

    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest_chain [tcl::mathfunc::max {*}$lengths]
    if {$longest_chain - $shortest > 1 || [tcl::mathop::+ {*}$lengths] != $total} {
        error "scan: chains of $shortest to $longest_chain flops do not hold the $total flops evenly"
    }
    set file [open $chain_file w]
    puts $file [join $report "\n"]
    close $file
    puts [format "scan: %d um of scan wire, %d um of it to and from the pins, longest hop %.1f um" \
        [expr {round($total_gap / double($dbu))}] [expr {round($port_gap / double($dbu))}] [expr {$longest / double($dbu)}]]
    puts "scan: $count chains, length $shortest to $longest_chain, $lockup_total lockups"
    return $total
}
