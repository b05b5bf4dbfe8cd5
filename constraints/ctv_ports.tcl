# ==========================================================================
# ctv_ports.tcl: port drivers, loads and budgets by edge
# ==========================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

set core [at_mean_arrival core_clk]
set apb  [at_mean_arrival pclk]
set tap  [at_mean_arrival tck]

# --------------------------------------------------------------------------
# Functional and MBIST budgets
# --------------------------------------------------------------------------

if {$ctv_mode in {func mbist}} {
    # West stream in
    set west_in  [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
    set west_out [get_ports s_axis_tready]
    set_input_delay  {*}$core -max 400 $west_in
    set_input_delay  {*}$core -min 0   $west_in
    set_output_delay {*}$core -max 400 $west_out
    set_output_delay {*}$core -min 0   $west_out

    # East stream out
    set east_in  [get_ports m_axis_tready]
    set east_out [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
    set_input_delay  {*}$core -max 400 $east_in
    set_input_delay  {*}$core -min 0   $east_in
    set_output_delay {*}$core -max 400 $east_out
    set_output_delay {*}$core -min 0   $east_out

    # North updates, verdicts and fills
    set north_in  [get_ports {upd_valid upd_data[*] vrd_ready m_axi_arready m_axi_rvalid m_axi_rdata[*]
                              m_axi_rid[*] m_axi_rresp[*] m_axi_rlast}]
    set north_out [get_ports {upd_ready upd_ack upd_ack_tag[*] upd_ack_refused vrd_valid vrd_data[*] vrd_last m_axi_arvalid
                              m_axi_araddr[*] m_axi_arid[*] m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*]
                              m_axi_arcache[*] m_axi_arprot[*] m_axi_rready}]
    set_input_delay  {*}$core -max 500 $north_in
    set_input_delay  {*}$core -min 0   $north_in
    set_output_delay {*}$core -max 500 $north_out
    set_output_delay {*}$core -min 0   $north_out

    # South APB
    set apb_in  [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
    set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
    set_input_delay  {*}$apb -max 4500 $apb_in
    set_input_delay  {*}$apb -min 0    $apb_in
    set_output_delay {*}$apb -max 4500 $apb_out
    set_output_delay {*}$apb -min 0    $apb_out

    # South TAP
    set_input_delay  {*}$tap -max 10000 [get_ports {tms tdi}]
    set_input_delay  {*}$tap -min 0     [get_ports {tms tdi}]

    # tdo and tdo_en change on the falling edge of tck. Their output delay is
    # taken from that edge, so the check holds them within the half period
    # up to the rising edge at which the next device samples them and leaves
    # none of it to the board. The integration notes give the block's own
    # delay from the falling edge, against which the top budgets the rest.
    set_output_delay {*}$tap -clock_fall -max 10000 [get_ports {tdo tdo_en}]
    set_output_delay {*}$tap -clock_fall -min 0     [get_ports {tdo tdo_en}]

    # Scan inputs
    # scan_in reaches only SI pins, which SE ignores here, but their arcs are
    # still timed. It counts from core_clk with 210 ps outside, 10 ps above
    # its 200 ps budget in ctv.toml. Where the head of its chain is a pclk or
    # tck flop, the path falls under the one-period crossing bound, which
    # counts the reference clock pin's latency as well (about 490 ps at SS):
    # with the stream ports' 400 ps, scan_in[7] missed that bound by 19.5 ps
    # (signoff-3).
    set scan_in [get_ports {scan_in[*]}]
    set_input_delay {*}$core -max 210 $scan_in
    set_input_delay {*}$core -min 0   $scan_in
}

# --------------------------------------------------------------------------
# Scan budgets
# --------------------------------------------------------------------------

# The tester drives and strobes every data port at half the 10 ns period.
# test_mode and scan_en are held by case analysis and get no delay.
if {$ctv_mode in {shift capture}} {
    set held {core_clk pclk tck core_rst_n presetn trst_n test_mode scan_en}

    set core_in  {}
    set core_out {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $held || [string match apb_* $name] || $name in {tms tdi}} continue
        lappend core_in $port
    }
    foreach port [all_outputs] {
        set name [get_full_name $port]
        if {[string match apb_* $name] || $name in {tdo tdo_en}} continue
        lappend core_out $port
    }
    set_input_delay  {*}$core -max 5000 $core_in
    set_input_delay  {*}$core -min 0    $core_in
    set_output_delay {*}$core -max 5000 $core_out
    set_output_delay {*}$core -min 0    $core_out

    # South APB
    set apb_in  [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
    set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
    set_input_delay  {*}$apb -max 5000 $apb_in
    set_input_delay  {*}$apb -min 0    $apb_in
    set_output_delay {*}$apb -max 5000 $apb_out
    set_output_delay {*}$apb -min 0    $apb_out

    # South TAP
    set_input_delay  {*}$tap -max 5000 [get_ports {tms tdi}]
    set_input_delay  {*}$tap -min 0    [get_ports {tms tdi}]

    # tdo and tdo_en are taken from the falling edge of tck, as in the
    # functional mode, so the check holds them within the half period.
    set_output_delay {*}$tap -clock_fall -max 5000 [get_ports {tdo tdo_en}]
    set_output_delay {*}$tap -clock_fall -min 0    [get_ports {tdo tdo_en}]
}
