# ==========================================================================
# macros.tcl: ctv macro placement from the data flow
# ==========================================================================

# Every macro pin lies on the LEF's left edge (M4). R0 puts the pins west and
# MY puts them east, so each macro is turned to face the logic it serves.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]

proc find_macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}

proc macro_size {master} {
    set cell [[ord::get_db] findMaster $master]
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$cell getWidth] / double($dbu)}] [expr {[$cell getHeight] / double($dbu)}]
}

proc put_macro {name x y orientation} {
    global site_width row_height
    place_macro -macro_name $name -orientation $orientation \
        -location [list [snap $x $site_width] [snap $y $row_height]]
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

set stage_lo [find_macros fakeram_256x64  *u_lane*u_stage_lo*u_macro]
set stage_hi [find_macros fakeram_256x64  *u_lane*u_stage_hi*u_macro]
set tags     [find_macros fakeram_256x64  *u_node_cache*u_tag*]
set data_lo  [find_macros fakeram_256x128 *u_node_cache*u_data_lo*]
set data_hi  [find_macros fakeram_256x128 *u_node_cache*u_data_hi*]
set queue    [find_macros fakeram7_64x256 *u_localizer*u_queue*]

set expected [dict create stage_lo 4 stage_hi 4 tags 4 data_lo 4 data_hi 4 queue 1]
dict for {group count} $expected {
    if {[llength [set $group]] != $count} {
        error "macros: found [llength [set $group]] $group macros, expected $count"
    }
}

lassign [macro_size fakeram_256x64]  narrow_width short_height
lassign [macro_size fakeram_256x128] data_width   tall_height
lassign [macro_size fakeram7_64x256] queue_width  queue_height

# --------------------------------------------------------------------------
# Lane row
# --------------------------------------------------------------------------

# A south row of four lanes. Each lane sits between its two staging macros,
# the low half west of it with pins east and the high half east of it with
# pins west. The east end of the row is left to the egress stage.
set lane_pitch [expr {($core_width - $lane_west - $egress_width) / 4.0}]
set lane_y     [expr {$core_y0 + $south_strip}]
set lane_gap   [expr {$lane_pitch - $back_gap - 2 * $narrow_width}]
if {$lane_gap < 14.0 + 2 * $macro_halo} {
    error "macros: lane channel of $lane_gap um leaves rows too short for taps"
}
foreach low $stage_lo high $stage_hi lane {0 1 2 3} {
    set x [expr {$core_x0 + $lane_west + $lane * $lane_pitch}]
    put_macro $low  $x $lane_y MY
    put_macro $high [expr {$x + $narrow_width + $lane_gap}] $lane_y R0
}

# --------------------------------------------------------------------------
# Cache field
# --------------------------------------------------------------------------

# Along the north edge from the north-west towards the centre. Each bank is
# a facing pair, low half with pins east and high half with pins west,
# around a channel wide enough for tapped rows, so the collar logic sits
# beside the pins. The tag and state macros form one more pair of stacked
# columns between banks 1 and 2, where every bank's lookup logic can reach
# them.
#
# The field stands below a routing strip along the north core edge. Flush
# with the edge, M6 was the only horizontal layer over the macros, and the
# north pins above bank 2 met the wires along the field at the mouth of its
# channel (the trial global routes of route-8 and route-11 peaked there at
# 145%, near x = 239 um).
set field_top [expr {$core_y1 - $north_strip}]
set data_y    [expr {$field_top - $tall_height}]
set x      [expr {$core_x0 + $cache_west}]
set pair_step [expr {2 * $data_width + $cache_channel + $back_gap}]
foreach bank {0 1 tags 2 3} {
    set east_x [expr {$x + $data_width + $cache_channel}]
    if {$bank eq "tags"} {
        put_macro [lindex $tags 0] $x      [expr {$field_top - $short_height}] MY
        put_macro [lindex $tags 1] $x      $data_y MY
        put_macro [lindex $tags 2] $east_x [expr {$field_top - $short_height}] R0
        put_macro [lindex $tags 3] $east_x $data_y R0
    } else {
        put_macro [lindex $data_lo $bank] $x      $data_y MY
        put_macro [lindex $data_hi $bank] $east_x $data_y R0
    }
    set x [expr {$x + $pair_step}]
}

# --------------------------------------------------------------------------
# Verdict queue
# --------------------------------------------------------------------------

# North-east of the centre, beside the cache field, with its pins east
# towards the localizer.
set queue_x $x
put_macro [lindex $queue 0] $queue_x [expr {$field_top - $queue_height}] MY
set localizer_width [expr {$core_x1 - $queue_x - $queue_width}]
if {$localizer_width < 20.0} {
    error "macros: $localizer_width um east of the verdict queue is too narrow for the localizer"
}

# --------------------------------------------------------------------------
# Passthrough corridor
# --------------------------------------------------------------------------

# The passthrough stages cross the macro field between the lane row and the
# cache field, so that band must stay open.
set corridor [expr {$data_y - $lane_y - $short_height}]
if {$corridor < $corridor_min} {
    error "macros: the passthrough corridor is only $corridor um high"
}
puts [format "macros: lane channel %.1f um, corridor %.1f um, localizer %.1f um" $lane_gap $corridor $localizer_width]

# --------------------------------------------------------------------------
# Keep-outs
# --------------------------------------------------------------------------

# Gaps between macros that would leave rows under 14 um, too short for taps,
# get a hard blockage. With the present settings those are the back-to-back
# gaps; the channels between facing pins are wide enough for tapped rows.
proc keep_out {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

set placed {}
foreach name [concat $stage_lo $stage_hi $tags $data_lo $data_hi $queue] {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    lappend placed [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                         [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach left $placed {
    foreach right $placed {
        lassign $left  lx0 ly0 lx1 ly1
        lassign $right rx0 ry0 rx1 ry1
        set gap [expr {$rx0 - $lx1}]
        if {$gap <= 0 || $gap >= 14.0 + 2 * $macro_halo} continue
        set bottom [expr {max($ly0, $ry0)}]
        set top    [expr {min($ly1, $ry1)}]
        if {$top > $bottom} {
            keep_out $lx1 $bottom $rx0 $top
        }
    }
}

# --------------------------------------------------------------------------
# North routing strip
# --------------------------------------------------------------------------

# The rows above the field are cut back to its ends, so the strip carries
# only wires and no M1 or M2 rails. A placement blockage would not do,
# because tapcell fills blocked rows with taps and end caps.
set field_x0 [expr {$core_x0 + $cache_west - $macro_halo}]
set field_x1 [expr {$queue_x + $queue_width + $macro_halo}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < round($field_top * $dbu)} continue
    set site    [$row getSite]
    set orient  [$row getOrient]
    set name    [$row getName]
    set spacing [$row getSpacing]
    set row_x0  [$box xMin]
    set row_x1  [$box xMax]
    set row_y   [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {(round($field_x0 * $dbu) - $row_x0) / $spacing}]
    set east_x     [expr {$row_x0 + (round($field_x1 * $dbu) - $row_x0 + $spacing - 1) / $spacing * $spacing}]
    set east_sites [expr {($row_x1 - $east_x) / $spacing}]
    odb::dbRow_create $block ${name}_west $site $row_x0 $row_y $orient HORIZONTAL $west_sites $spacing
    odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $spacing
}
