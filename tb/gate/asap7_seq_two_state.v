// ==========================================================================
// asap7_seq_two_state.v: ASAP7 sequential cells for two-state netlist runs
// ==========================================================================

// The kit's sequential UDPs update their outputs in Verilator before every
// reader on the same edge has sampled them, so a reset synchronizer passes
// its input in one cycle. These models update through nonblocking
// assignments, as RTL does. Four-state runs keep the kit's own models.

`timescale 1ns / 1ps

// --------------------------------------------------------------------------
// Flops
// --------------------------------------------------------------------------

module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output QN;
  input D, RESETN, SETN, CLK;
  reg QN;

  // SETN wins when both are low, as in the kit's table
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= ~D;
endmodule

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  reg QN;

  always @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  reg QN;

  always @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  reg QN;

  always @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  reg QN;

  always @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule

// --------------------------------------------------------------------------
// Latches
// --------------------------------------------------------------------------

module DLLx1_ASAP7_75t_R (Q, D, CLK);
  output Q;
  input D, CLK;
  reg Q;

  always @(CLK or D)
    if (!CLK)
      Q <= D;
endmodule

module DLLx2_ASAP7_75t_R (Q, D, CLK);
  output Q;
  input D, CLK;
  reg Q;

  always @(CLK or D)
    if (!CLK)
      Q <= D;
endmodule

module DLLx3_ASAP7_75t_R (Q, D, CLK);
  output Q;
  input D, CLK;
  reg Q;

  always @(CLK or D)
    if (!CLK)
      Q <= D;
endmodule

module DHLx1_ASAP7_75t_R (Q, D, CLK);
  output Q;
  input D, CLK;
  reg Q;

  always @(CLK or D)
    if (CLK)
      Q <= D;
endmodule

// --------------------------------------------------------------------------
// Clock gates
// --------------------------------------------------------------------------

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;

  assign GCLK = CLK & enable;
endmodule

module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;

  assign GCLK = CLK & enable;
endmodule

module ICGx3_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;

  assign GCLK = CLK & enable;
endmodule
