# ==========================================================================
# pins.tcl: ctv pin placement by edge
# ==========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc port_names {args} {
    set names {}
    foreach pattern $args {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

# Part of an edge, as shares of its length from the lower or left corner
proc edge_part {edge from to} {
    global die_width die_height
    set length [expr {$edge in {left right} ? $die_height : $die_width}]
    format "%s:%.3f-%.3f" $edge [expr {$from * $length}] [expr {$to * $length}]
}

proc pin_group {region args} {
    set_io_pin_constraint -region $region -pin_names [port_names {*}$args]
    set_io_pin_constraint -group -order -pin_names [port_names {*}$args]
}

# --------------------------------------------------------------------------
# West and east streams
# --------------------------------------------------------------------------

pin_group [edge_part left  0.20 0.80] s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tuser* s_axis_tdata*
pin_group [edge_part right 0.20 0.80] m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tuser* m_axis_tdata*

# --------------------------------------------------------------------------
# North: fills at the centre, updates and verdicts east of it
# --------------------------------------------------------------------------

pin_group [edge_part top 0.18 0.64] m_axi_ar* m_axi_r*
pin_group [edge_part top 0.66 0.80] upd_*
pin_group [edge_part top 0.81 0.95] vrd_*

# --------------------------------------------------------------------------
# South: APB, clocks and resets, TAP and scan
# --------------------------------------------------------------------------

pin_group [edge_part bottom 0.08 0.36] apb_*
pin_group [edge_part bottom 0.42 0.58] pclk presetn core_clk core_rst_n tck trst_n
pin_group [edge_part bottom 0.60 0.66] tms tdi tdo tdo_en
pin_group [edge_part bottom 0.68 0.92] test_mode scan_en scan_in* scan_out*

# Each group is laid out at three tracks a pin rather than packed, so the
# wires of a bus can leave the edge without crowding the first gcells.
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -corner_avoidance 5.0 \
    -min_distance 3 -min_distance_in_tracks
