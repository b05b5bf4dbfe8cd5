// ==========================================================================
// fakeram7_64x256.v: simulation model of the 64 x 256 SRAM macro
// ==========================================================================
`default_nettype none

module fakeram7_64x256 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS       = 256;
  parameter WORD_DEPTH = 64;
  parameter ADDR_WIDTH = 6;

  output reg  [BITS-1:0]       rd_out;
  input  wire [ADDR_WIDTH-1:0] addr_in;
  input  wire                  we_in;
  input  wire [BITS-1:0]       wd_in;
  input  wire                  clk;
  input  wire                  ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  // --------------------------------------------------------------------------
  // Fault injection
  // --------------------------------------------------------------------------
  // +sram_fault=TEXT selects every instance whose hierarchical name contains
  // TEXT, and +sram_fault_addr=N picks the word whose bit 0 reads as 1.
  // With +sram_fault_kind=coupling that bit is not stuck. It is set instead
  // whenever bit 0 of word N-1 is written from 1 to 0, which March C- finds
  // only in its last element.
  reg     fault_enable;
  reg     fault_coupling;
  integer fault_address;

  initial begin : fault_setup
    string fault_text;
    string fault_kind;
    string instance_name;
    integer position;

    fault_enable   = 1'b0;
    fault_coupling = 1'b0;
    fault_address  = 0;
    instance_name  = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", fault_text)) begin
      for (position = 0; position + fault_text.len() <= instance_name.len(); position = position + 1) begin
        if (instance_name.substr(position, position + fault_text.len() - 1) == fault_text) begin
          fault_enable = 1'b1;
        end
      end
      if (!$value$plusargs("sram_fault_addr=%d", fault_address)) begin
        fault_address = 0;
      end
      if ($value$plusargs("sram_fault_kind=%s", fault_kind)) begin
        if (fault_kind == "coupling") begin
          fault_coupling = 1'b1;
        end else if (fault_kind != "stuck") begin
          $fatal(1, "%m: +sram_fault_kind=%s, expected stuck or coupling", fault_kind);
        end
      end
    end
  end

  wire [31:0]     address_word    = {{(32-ADDR_WIDTH){1'b0}}, addr_in};
  wire            fault_hit       = fault_enable && !fault_coupling && (address_word == fault_address);
  wire [BITS-1:0] fault_mask      = {{(BITS-1){1'b0}}, fault_hit};
  wire            fault_aggressor = fault_enable && fault_coupling && (address_word + 1 == fault_address);

  // --------------------------------------------------------------------------
  // Port
  // --------------------------------------------------------------------------
  // A write returns the old word, as a read before write would.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        if (fault_aggressor && mem[addr_in][0] === 1'b1 && wd_in[0] === 1'b0) begin
          mem[fault_address][0] <= 1'b1;
        end
      end
      rd_out <= mem[addr_in] | fault_mask;
    end
  end

endmodule

`default_nettype wire
