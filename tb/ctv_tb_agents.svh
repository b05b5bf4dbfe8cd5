// ==========================================================================
// ctv_tb_agents.svh: port drivers and monitors of the testbench
// ==========================================================================

// --------------------------------------------------------------------------
// Core reset state of the bench
// --------------------------------------------------------------------------

// 0 running, 1 reset asserted before its first clock edge, 2 ports blocked
// until the initialization sweep ends
int     core_state;
bit     checks_enabled;
longint core_release_cycle;
bit     core_rst_low;
bit     mbist_window;

localparam int CORE_RUNNING = 0;
localparam int CORE_ASSERTED = 1;
localparam int CORE_BLOCKED = 2;

// 1,024 tag words in four banks take at least 256 cycles to write
localparam int INIT_SWEEP_MIN = 256;

// --------------------------------------------------------------------------
// Port values at time zero
// --------------------------------------------------------------------------

initial begin
  s_axis_tvalid <= 1'b0;
  s_axis_tdata  <= '0;
  s_axis_tuser  <= '0;
  s_axis_tlast  <= 1'b0;
  m_axis_tready <= 1'b1;
  upd_valid     <= 1'b0;
  upd_data      <= '0;
  vrd_ready     <= 1'b1;
  m_axi_arready <= 1'b1;
  m_axi_rvalid  <= 1'b0;
  m_axi_rdata   <= '0;
  m_axi_rid     <= '0;
  m_axi_rresp   <= '0;
  m_axi_rlast   <= 1'b0;
end

// --------------------------------------------------------------------------
// West source
// --------------------------------------------------------------------------

typedef struct packed {
  logic [31:0] user;
  logic [63:0] content;
  logic [31:0] beats;
  logic [31:0] gap;
} extent_send_t;

typedef struct packed {
  logic [160:0] beat;
  longint       cycle;
  logic         quiet;
} east_entry_t;

extent_send_t source_queue [$];
extent_send_t source_current;
bit           source_active;
int           source_next;
int           source_presented;
int           source_gap;
int           source_idle_percent;

bit           west_in_extent;
int           west_beats;
logic [31:0]  west_user;
logic [63:0]  west_content;
int           west_offset;
bit           west_hashed;
longint       west_start;
int           west_pass;
longint       west_accepted;
longint       west_first_cycle;
longint       west_last_cycle;
longint       west_not_ready_cycles;
bit           west_count_stalls;

east_entry_t  east_expect [$];
longint       east_last_not_ready;
int           max_passthrough;
int           late_beats;
int           east_ready_percent;
bit           east_drive_negedge;
bit           east_previous_valid;
bit           east_previous_ready;
logic [160:0] east_previous_beat;

function automatic bit source_idle();
  return !source_active && source_queue.size() == 0 && !s_axis_tvalid;
endfunction

function automatic void send_extent(input logic [31:0] user, input logic [63:0] content,
                                    input int beats, input int gap);
  extent_send_t item;
  item.user    = user;
  item.content = content;
  item.beats   = 32'(beats);
  item.gap     = 32'(gap);
  source_queue.push_back(item);
endfunction

always @(posedge core_clk) begin
  bit          take;
  east_entry_t entry;

  take = s_axis_tvalid && s_axis_tready;

  if (checks_enabled && core_state == CORE_BLOCKED && take)
    bench_error("s_axis accepted a beat before the initialization sweep ended");

  if (checks_enabled && west_count_stalls && s_axis_tvalid && !s_axis_tready)
    west_not_ready_cycles++;

  // Acceptance
  if (take && checks_enabled && core_state != CORE_BLOCKED) begin
    entry.beat  = {s_axis_tlast, s_axis_tuser, s_axis_tdata};
    entry.cycle = core_cycle;
    entry.quiet = east_expect.size() == 0 ||
                  (east_expect[0].quiet && east_expect[0].cycle > east_last_not_ready);
    east_expect.push_back(entry);
    if (east_expect.size() > 8)
      bench_error($sformatf("%0d beats inside the passthrough, more than its four two-entry stages",
                            east_expect.size()));
    if (west_accepted == 0)
      west_first_cycle = core_cycle;
    west_last_cycle = core_cycle;
    west_accepted++;

    if (!west_in_extent) begin
      west_in_extent = 1'b1;
      west_beats     = 0;
      west_user      = s_axis_tuser;
      west_content   = source_current.content;
      west_offset    = source_presented;
      west_start     = core_cycle;
      west_pass      = model_pass_id;
      west_hashed    = model_extent_begins(s_axis_tuser, core_cycle);
    end
    west_beats++;
    if (s_axis_tlast || west_beats == 4096) begin
      if (west_hashed) begin
        if (west_offset != 0)
          bench_error("the rest of a cut extent was hashed, which the bench does not model");
        else
          model_extent_ends(west_user, west_content, west_beats, west_start, west_pass, !s_axis_tlast);
      end
      west_in_extent = 1'b0;
    end
  end

  // Next beat
  if (take || !s_axis_tvalid) begin
    s_axis_tvalid <= 1'b0;
    if (source_active && source_next >= int'(source_current.beats))
      source_active = 1'b0;
    if (!source_active && source_queue.size() > 0 && core_state != CORE_ASSERTED && !core_rst_low) begin
      source_current = source_queue.pop_front();
      source_active  = 1'b1;
      source_next    = 0;
      source_gap     = int'(source_current.gap);
    end
    if (source_active) begin
      if (source_gap > 0)
        source_gap--;
      else if (!random_percent(source_idle_percent)) begin
        s_axis_tvalid    <= 1'b1;
        s_axis_tdata     <= extent_beat(source_current.content, source_next);
        s_axis_tuser     <= source_current.user;
        s_axis_tlast     <= source_next == int'(source_current.beats) - 1;
        source_presented = source_next;
        source_next++;
      end
    end
  end
end

// --------------------------------------------------------------------------
// East sink
// --------------------------------------------------------------------------

always @(posedge core_clk) begin
  east_entry_t entry;
  logic [160:0] beat;
  int latency;

  beat = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
  if (!m_axis_tready)
    east_last_not_ready = core_cycle;

  if (checks_enabled && core_state == CORE_RUNNING) begin
    if (east_previous_valid && !east_previous_ready && (!m_axis_tvalid || beat != east_previous_beat))
      bench_error("m_axis changed or dropped a beat that was not yet taken");
  end
  if (checks_enabled && core_state == CORE_BLOCKED && m_axis_tvalid)
    bench_error("m_axis_tvalid high while the core is in reset");

  if (checks_enabled && core_state != CORE_BLOCKED && m_axis_tvalid && m_axis_tready) begin
    if (east_expect.size() == 0)
      bench_error($sformatf("m_axis delivered beat %041h that was never accepted at the west", beat));
    else begin
      entry = east_expect.pop_front();
      latency = int'(core_cycle - entry.cycle);
      if (entry.beat != beat)
        bench_error($sformatf("m_axis beat %041h, expected %041h (accepted at cycle %0d)",
                              beat, entry.beat, entry.cycle));
      else if (entry.quiet && entry.cycle > east_last_not_ready) begin
        if (latency != 4) begin
          if (late_beats == 0)
            bench_error($sformatf("passthrough latency %0d cycles without back-pressure, specified 4", latency));
          late_beats++;
        end
        if (latency > max_passthrough)
          max_passthrough = latency;
      end
    end
  end

  east_previous_valid = m_axis_tvalid;
  east_previous_ready = m_axis_tready;
  east_previous_beat  = beat;

  if (!east_drive_negedge)
    m_axis_tready <= east_ready_percent >= 100 || random_percent(east_ready_percent);
end

// Ready changes in mid-cycle here, so a valid that followed it
// combinationally would differ from the value sampled at the falling edge.
logic east_valid_at_fall;

always @(negedge core_clk) begin
  east_valid_at_fall = m_axis_tvalid;
  if (east_drive_negedge)
    m_axis_tready <= east_ready_percent >= 100 || random_percent(east_ready_percent);
end

always @(posedge core_clk)
  if (checks_enabled && east_drive_negedge && core_state == CORE_RUNNING && m_axis_tvalid != east_valid_at_fall)
    bench_error("m_axis_tvalid changed between the falling edge and the next rising edge");

// --------------------------------------------------------------------------
// Update driver
// --------------------------------------------------------------------------

typedef struct packed {
  logic [1:0]  opcode;
  logic [7:0]  tag;
  logic [23:0] extent;
  logic [31:0] gap;
} update_send_t;

typedef struct packed {
  logic [7:0]  tag;
  longint      cycle;
  logic        quiet;
  logic        refused;
} ack_wait_t;

typedef struct packed {
  logic [7:0]  tag;
  longint      cycle;
  logic        refused;
} ack_seen_t;

update_send_t update_queue [$];
ack_wait_t    ack_pending [$];
ack_seen_t    ack_history [$];
int           update_gap;
int           max_update_ack;
int           late_acks;
longint       updates_accepted;
logic [7:0]   update_tag;

localparam logic [1:0] OP_MARK  = 2'd1;
localparam logic [1:0] OP_CLEAR = 2'd2;

function automatic void send_update(input logic [1:0] opcode, input longint unsigned extent, input int gap);
  update_send_t item;
  item.opcode = opcode;
  item.tag    = update_tag;
  item.extent = 24'(extent);
  item.gap    = 32'(gap);
  update_tag++;
  update_queue.push_back(item);
endfunction

function automatic bit updates_idle();
  return update_queue.size() == 0 && !upd_valid && ack_pending.size() == 0;
endfunction

always @(posedge core_clk) begin
  ack_wait_t    wait_entry;
  ack_seen_t    seen;
  update_send_t item;
  int latency;

  if (checks_enabled && core_state == CORE_BLOCKED && upd_ack)
    bench_error("upd_ack while the core is in reset");

  if (checks_enabled && core_state != CORE_BLOCKED && upd_ack) begin
    if (ack_pending.size() == 0)
      bench_error($sformatf("upd_ack with tag %02h and no record waiting", upd_ack_tag));
    else begin
      wait_entry = ack_pending.pop_front();
      latency = int'(core_cycle - wait_entry.cycle);
      if (upd_ack_tag != wait_entry.tag)
        bench_error($sformatf("upd_ack_tag %02h, expected %02h (acknowledges in acceptance order)",
                              upd_ack_tag, wait_entry.tag));
      if (upd_ack_refused !== wait_entry.refused)
        bench_error($sformatf("upd_ack_refused %b with the acknowledge of tag %02h, expected %b",
                              upd_ack_refused, wait_entry.tag, wait_entry.refused));
      seen.tag     = upd_ack_tag;
      seen.cycle   = core_cycle;
      seen.refused = upd_ack_refused;
      ack_history.push_back(seen);
      if (wait_entry.quiet) begin
        if (latency > 5) begin
          if (late_acks == 0)
            bench_error($sformatf("update acknowledged after %0d cycles without contention, at most 5", latency));
          late_acks++;
        end
        if (latency > max_update_ack)
          max_update_ack = latency;
      end
    end
  end
  if (checks_enabled && ack_pending.size() > 0 && core_cycle - ack_pending[0].cycle > 4000)
    finish_fail($sformatf("no acknowledge for update tag %02h after 4000 cycles", ack_pending[0].tag));

  // A MARK that finds eight other extents open is refused and changes
  // nothing. Rows change only in record order, so the decision is known at
  // acceptance.
  if (upd_valid && upd_ready && checks_enabled && core_state != CORE_BLOCKED) begin
    wait_entry.tag     = upd_data[15:8];
    wait_entry.cycle   = core_cycle;
    wait_entry.quiet   = ack_pending.size() == 0;
    wait_entry.refused = upd_data[1:0] == OP_MARK && !open_extent.exists(64'(upd_data[55:32]))
                         && open_extent.num() >= 8;
    ack_pending.push_back(wait_entry);
    updates_accepted++;
    if (!wait_entry.refused)
      model_update_accepted(upd_data[1:0], upd_data[55:32], core_cycle);
  end

  if (!upd_valid || upd_ready) begin
    upd_valid <= 1'b0;
    if (update_queue.size() > 0 && core_state != CORE_ASSERTED && !core_rst_low) begin
      if (update_gap < int'(update_queue[0].gap))
        update_gap++;
      else begin
        item = update_queue.pop_front();
        update_gap = 0;
        upd_valid <= 1'b1;
        upd_data  <= {72'h0, item.extent, 16'h0, item.tag, 6'h0, item.opcode};
      end
    end
  end
end

// --------------------------------------------------------------------------
// Verdict sink
// --------------------------------------------------------------------------

int           vrd_ready_percent;
bit           vrd_have_low;
logic [127:0] vrd_low;
bit           vrd_previous_valid;
bit           vrd_previous_ready;
logic [128:0] vrd_previous;
longint       verdict_records;

always @(posedge core_clk) begin
  verdict_record_t record;

  if (checks_enabled && core_state == CORE_BLOCKED && vrd_valid)
    bench_error("vrd_valid high while the core is in reset");

  if (checks_enabled && core_state == CORE_RUNNING) begin
    if (vrd_previous_valid && !vrd_previous_ready && (!vrd_valid || {vrd_last, vrd_data} != vrd_previous))
      bench_error("vrd_data changed or vrd_valid fell before the beat was taken");
    if (vrd_have_low && !vrd_valid)
      bench_error("vrd_valid fell between the two beats of a record");
  end
  if (checks_enabled && core_state != CORE_BLOCKED) begin
    if (vrd_valid && vrd_ready) begin
      if (!vrd_have_low) begin
        if (vrd_last)
          bench_error("vrd_last high on the first beat of a record");
        vrd_low      = vrd_data;
        vrd_have_low = 1'b1;
      end else begin
        if (!vrd_last)
          bench_error("vrd_last low on the second beat of a record");
        record.low  = vrd_low;
        record.high = vrd_data;
        verdicts_received.push_back(record);
        verdict_records++;
        vrd_have_low = 1'b0;
        bench_note($sformatf("verdict %s", record_text(record)));
      end
    end
  end

  vrd_previous_valid = vrd_valid;
  vrd_previous_ready = vrd_ready;
  vrd_previous       = {vrd_last, vrd_data};
  vrd_ready <= vrd_ready_percent >= 100 || (vrd_ready_percent > 0 && random_percent(vrd_ready_percent));
end

// --------------------------------------------------------------------------
// AXI4 read slave
// --------------------------------------------------------------------------

typedef struct packed {
  logic [31:0]  serial;
  logic [3:0]   id;
  logic [63:0]  node;
  logic [255:0] data;
  logic [1:0]   response;
  longint       due;
} fill_t;

fill_t  fills_outstanding [$];
bit     rready_reported;
longint core_running_cycle;
int     fills_leaf;
int     fills_parent;
int     axi_latency_min;
int     axi_latency_max;
int     axi_arready_percent;
bit     axi_out_of_order;
bit     hold_node [longint unsigned];
int     error_node [longint unsigned];
longint fill_count [longint unsigned];
int     fill_serial;
int     r_serial;
bit     ar_previous_valid;
bit     ar_previous_ready;
logic [43:0] ar_previous;

function automatic void release_node(input longint unsigned node);
  if (hold_node.exists(node))
    hold_node.delete(node);
endfunction

always @(posedge core_clk) begin
  fill_t fill;
  longint unsigned offset;
  int candidates [$];
  int pick;
  bit older;

  if (checks_enabled && core_state == CORE_BLOCKED && m_axi_arvalid)
    bench_error("m_axi_arvalid high while the core is in reset");
  if (checks_enabled && core_state == CORE_BLOCKED && core_rst_low && m_axi_rready)
    bench_error("m_axi_rready high during core reset");
  // rready may stay low through reset, MBIST and the cache sweeps, when no
  // fill is outstanding; reported once a run
  if (checks_enabled && core_state == CORE_RUNNING && core_cycle - core_running_cycle > 2
      && !core_rst_low && !mbist_window && !m_axi_rready && fills_outstanding.size() != 0
      && !rready_reported) begin
    bench_error($sformatf("m_axi_rready low with a fill outstanding, %0d cycles after core reset release",
                          core_cycle - core_release_cycle));
    rready_reported = 1'b1;
  end
  if (checks_enabled && core_state == CORE_RUNNING && ar_previous_valid && !ar_previous_ready
      && (!m_axi_arvalid || {m_axi_arid, m_axi_araddr} != ar_previous))
    bench_error("AR channel changed before arready");

  // Address
  if (checks_enabled && core_state != CORE_BLOCKED && m_axi_arvalid && m_axi_arready) begin
    if (m_axi_arlen != 8'd0 || m_axi_arsize != 3'd5 || m_axi_arburst != 2'd1
        || m_axi_arcache != 4'b0011 || m_axi_arprot != 3'b000)
      bench_error($sformatf("AR attributes len %0d size %0d burst %0d cache %b prot %b",
                            m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arcache, m_axi_arprot));
    if (m_axi_arid > 4'd3)
      bench_error($sformatf("arid %0d, fills use IDs 0 to 3", m_axi_arid));
    if (fills_outstanding.size() >= 4)
      bench_error("a fifth fill issued while four are outstanding");
    offset = 64'(m_axi_araddr) - 64'(model_base);
    fill.node = offset >> 5;
    if (m_axi_araddr < model_base || offset[4:0] != 0 || fill.node == 0
        || fill.node >= (64'd2 << model_depth)) begin
      bench_error($sformatf("fill address %010h is not a node of the tree (base %010h, depth %0d)",
                            m_axi_araddr, model_base, model_depth));
      fill.node = 1;
    end
    fill.serial   = 32'(fill_serial);
    fill_serial++;
    fill.id       = m_axi_arid;
    fill.data     = node_served(fill.node);
    fill.response = 2'b00;
    if (error_node.exists(fill.node) && error_node[fill.node] > 0) begin
      fill.response = 2'b10;
      fill.data     = {8{32'hDEADBEEF}};
      error_node[fill.node]--;
      fill_errors.push_back('{pass_id: 16'(model_pass_id), node: fill.node});
    end
    fill.due = core_cycle + longint'(random_range(axi_latency_min, axi_latency_max));
    fills_outstanding.push_back(fill);
    if (node_level(fill.node) == 0)
      fills_leaf++;
    else
      fills_parent++;
    if (fill_count.exists(fill.node))
      fill_count[fill.node]++;
    else
      fill_count[fill.node] = 1;
  end
  ar_previous_valid = m_axi_arvalid;
  ar_previous_ready = m_axi_arready;
  ar_previous       = {m_axi_arid, m_axi_araddr};
  m_axi_arready <= axi_arready_percent >= 100 || random_percent(axi_arready_percent);

  // Data, in any order between IDs and in order within one ID
  if (m_axi_rvalid && m_axi_rready) begin
    foreach (fills_outstanding[i])
      if (int'(fills_outstanding[i].serial) == r_serial) begin
        fills_outstanding.delete(i);
        break;
      end
  end
  if (!m_axi_rvalid || m_axi_rready) begin
    m_axi_rvalid <= 1'b0;
    candidates.delete();
    foreach (fills_outstanding[i]) begin
      older = 1'b0;
      for (int j = 0; j < i; j++)
        if (fills_outstanding[j].id == fills_outstanding[i].id)
          older = 1'b1;
      if (!older && fills_outstanding[i].due <= core_cycle && !hold_node.exists(fills_outstanding[i].node)
          && !(m_axi_rvalid && int'(fills_outstanding[i].serial) == r_serial))
        candidates.push_back(i);
    end
    if (candidates.size() > 0) begin
      pick = axi_out_of_order ? candidates[random_range(0, candidates.size() - 1)] : candidates[0];
      fill = fills_outstanding[pick];
      m_axi_rvalid <= 1'b1;
      m_axi_rdata  <= fill.data;
      m_axi_rid    <= fill.id;
      m_axi_rresp  <= fill.response;
      m_axi_rlast  <= 1'b1;
      r_serial = int'(fill.serial);
    end
  end
end

// --------------------------------------------------------------------------
// Port blocking during reset, initialization and MBIST
// --------------------------------------------------------------------------

longint blocked_from;
longint blocked_until;
longint open_from;
longint open_until;
longint core_assert_cycle;

// The state moves at the falling edge, so every agent sees one value at a
// rising edge. Transfers at the first rising edge after core_rst_n falls
// still count; the flush that follows drops all that was in flight.
always @(negedge core_clk) begin
  if (core_state == CORE_ASSERTED && core_cycle > core_assert_cycle) begin
    core_reset_flush();
    core_state = CORE_BLOCKED;
  end else if (core_state == CORE_BLOCKED && !core_rst_low && (s_axis_tready || upd_ready)) begin
    if (checks_enabled && core_cycle - core_release_cycle < INIT_SWEEP_MIN)
      bench_error($sformatf("ports ready %0d cycles after core reset release, before a full initialization sweep",
                            core_cycle - core_release_cycle));
    core_state = CORE_RUNNING;
    core_running_cycle = core_cycle;
  end
end

always @(posedge core_clk) begin
  if (checks_enabled && scan_out != 16'h0)
    bench_error($sformatf("scan_out %04h while test_mode is 0", scan_out));
  if (checks_enabled && core_state == CORE_BLOCKED) begin
    if (s_axis_tready)
      bench_error("s_axis_tready high while the core is in reset");
    if (upd_ready)
      bench_error("upd_ready high while the core is in reset");
  end
  if (checks_enabled && core_cycle >= open_from && core_cycle <= open_until && !upd_ready)
    bench_error("upd_ready low after a refused MBIST start");
  if (checks_enabled && core_cycle >= blocked_from && core_cycle <= blocked_until) begin
    if (s_axis_tready)
      bench_error("s_axis_tready high while MBIST runs or the cache initializes");
    if (upd_ready)
      bench_error("upd_ready high while MBIST runs or the cache initializes");
  end
end

function automatic void core_reset_flush();
  east_expect.delete();
  source_queue.delete();
  source_active  = 1'b0;
  s_axis_tvalid <= 1'b0;
  west_in_extent = 1'b0;
  ack_pending.delete();
  update_queue.delete();
  upd_valid     <= 1'b0;
  vrd_have_low   = 1'b0;
  fills_outstanding.delete();
  m_axi_rvalid  <= 1'b0;
  r_serial       = -1;
  model_pass_open = 1'b0;
  model_pass_id   = 0;
  open_extent.delete();
  clear_accepted.delete();
  model_counters_clear();
endfunction

// --------------------------------------------------------------------------
// APB3 register map
// --------------------------------------------------------------------------

localparam logic [11:0] REG_ID          = 12'h000;
localparam logic [11:0] REG_CTRL        = 12'h004;
localparam logic [11:0] REG_STATUS      = 12'h008;
localparam logic [11:0] REG_GEOMETRY    = 12'h00C;
localparam logic [11:0] REG_BASE_LOW    = 12'h010;
localparam logic [11:0] REG_BASE_HIGH   = 12'h014;
localparam logic [11:0] REG_KEY0        = 12'h020;
localparam logic [11:0] REG_PASS_ID     = 12'h040;
localparam logic [11:0] REG_EXTENTS     = 12'h044;
localparam logic [11:0] REG_MISMATCHES  = 12'h048;
localparam logic [11:0] REG_TREE_FAULTS = 12'h04C;
localparam logic [11:0] REG_STALES      = 12'h050;
localparam logic [11:0] REG_FILL_ERRORS = 12'h054;
localparam logic [11:0] REG_VRD_DROPPED = 12'h058;
localparam logic [11:0] REG_ERRORS      = 12'h05C;

localparam logic [31:0] CTRL_VERIFY      = 32'h1;
localparam logic [31:0] CTRL_PASS_START  = 32'h2;
localparam logic [31:0] CTRL_PASS_END    = 32'h4;
localparam logic [31:0] CTRL_COUNT_CLEAR = 32'h8;

localparam logic [31:0] STATUS_PASS_OPEN  = 32'h01;
localparam logic [31:0] STATUS_DRAINED    = 32'h02;
localparam logic [31:0] STATUS_MBIST_BUSY = 32'h04;
localparam logic [31:0] STATUS_CORE_RESET = 32'h08;
localparam logic [31:0] STATUS_INIT_BUSY  = 32'h10;

localparam logic [31:0] ID_VALUE     = 32'h43545601;
localparam logic [31:0] IDCODE_VALUE = 32'h1C7B0001;

localparam logic [3:0] IR_IDCODE       = 4'b0001;
localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
localparam logic [3:0] IR_BYPASS       = 4'b1111;

localparam logic [39:0] DEFAULT_BASE = 40'h3C_1234_5600;

logic [255:0] default_key;

// --------------------------------------------------------------------------
// APB3 master
// --------------------------------------------------------------------------

// Procedures queue their transfers here. Every port of the design is
// driven from module code, because the simulator does not re-evaluate logic
// whose inputs change only inside class methods.
typedef struct packed {
  logic        write;
  logic [11:0] address;
  logic [31:0] data;
} apb_request_t;

apb_request_t apb_requests [$];
bit           apb_abort;
int           apb_phase;
int           apb_waits;
longint       apb_issued;
longint       apb_finished;
logic [31:0]  apb_read_data;
bit           apb_error;
bit           apb_completed;

initial begin
  apb_psel    <= 1'b0;
  apb_penable <= 1'b0;
  apb_pwrite  <= 1'b0;
  apb_paddr   <= '0;
  apb_pwdata  <= '0;
end

always @(posedge pclk) begin
  apb_request_t request;

  if (apb_phase == 2) begin
    if (apb_abort || apb_pready) begin
      apb_read_data = apb_pready ? apb_prdata : 32'h0;
      apb_error     = apb_pready && apb_pslverr;
      apb_completed = !apb_abort;
      apb_finished++;
      apb_psel    <= 1'b0;
      apb_penable <= 1'b0;
      apb_phase = 0;
    end else begin
      apb_waits++;
      if (apb_waits > 2000)
        finish_fail($sformatf("APB access to %03h never completed", apb_paddr));
    end
  end else if (apb_phase == 1) begin
    if (apb_abort) begin
      apb_completed = 1'b0;
      apb_finished++;
      apb_psel <= 1'b0;
      apb_phase = 0;
    end else begin
      apb_penable <= 1'b1;
      apb_waits = 0;
      apb_phase = 2;
    end
  end

  // A transfer queued during presetn is abandoned as well
  if (apb_phase == 0 && apb_requests.size() > 0) begin
    request = apb_requests.pop_front();
    if (apb_abort) begin
      apb_completed = 1'b0;
      apb_finished++;
    end else begin
      apb_psel    <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite  <= request.write;
      apb_paddr   <= request.address;
      apb_pwdata  <= request.data;
      apb_phase = 1;
    end
  end
end

// --------------------------------------------------------------------------
// JTAG driver
// --------------------------------------------------------------------------

typedef enum int {
  TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR,
  TAP_EXIT2_DR, TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR,
  TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
} tap_state_t;

tap_state_t tap_state;
bit         tap_checks;
bit         tap_disagrees;

function automatic tap_state_t tap_next(input tap_state_t state, input bit mode);
  case (state)
    TAP_RESET:      return mode ? TAP_RESET : TAP_IDLE;
    TAP_IDLE:       return mode ? TAP_SELECT_DR : TAP_IDLE;
    TAP_SELECT_DR:  return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
    TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
    TAP_SHIFT_DR:   return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
    TAP_EXIT1_DR:   return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
    TAP_PAUSE_DR:   return mode ? TAP_EXIT2_DR : TAP_PAUSE_DR;
    TAP_EXIT2_DR:   return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
    TAP_UPDATE_DR:  return mode ? TAP_SELECT_DR : TAP_IDLE;
    TAP_SELECT_IR:  return mode ? TAP_RESET : TAP_CAPTURE_IR;
    TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
    TAP_SHIFT_IR:   return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
    TAP_EXIT1_IR:   return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
    TAP_PAUSE_IR:   return mode ? TAP_EXIT2_IR : TAP_PAUSE_IR;
    TAP_EXIT2_IR:   return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
    default:        return mode ? TAP_SELECT_DR : TAP_IDLE;
  endcase
endfunction

// The controller leaves reset straight from trst_n, so the bench follows
// tms from the first rising edge of tck after trst_n rises. A run of
// disagreeing cycles is reported once, because a controller that lost
// step stays out of step for a whole scan.
always @(posedge tck or negedge trst_n) begin
  if (!trst_n) begin
    tap_state <= TAP_RESET;
  end else begin
    if (checks_enabled && tap_checks) begin
      if (tdo_en != (tap_state == TAP_SHIFT_DR || tap_state == TAP_SHIFT_IR)) begin
        if (!tap_disagrees)
          bench_error($sformatf("tdo_en %b in TAP state %s", tdo_en, tap_state.name()));
        tap_disagrees = 1'b1;
      end else
        tap_disagrees = 1'b0;
    end
    tap_state <= tap_next(tap_state, tms);
  end
end

// Steps are applied at the falling edge of tck and tdo is taken at the
// rising edge, where the design samples tms and tdi.
typedef struct packed {
  logic mode;
  logic data;
} jtag_step_t;

jtag_step_t jtag_steps [$];
longint     jtag_issued;
longint     jtag_finished;
bit         jtag_pending;
bit         jtag_tdo;
longint     jtag_edge_cycle;
longint     jtag_scan_first;
longint     jtag_scan_last;

initial begin
  tms <= 1'b1;
  tdi <= 1'b0;
end

always @(negedge tck) begin
  jtag_step_t step;
  if (jtag_steps.size() > 0 && !jtag_pending) begin
    step = jtag_steps.pop_front();
    tms <= step.mode;
    tdi <= step.data;
    jtag_pending = 1'b1;
  end
end

always @(posedge tck) begin
  if (jtag_pending) begin
    jtag_tdo        = tdo;
    jtag_edge_cycle = core_cycle;
    jtag_finished++;
    jtag_pending = 1'b0;
  end
end
