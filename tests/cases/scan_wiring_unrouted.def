# The chain of the over-limit case after placement, before routing. No net
# has wiring, so the share cannot be measured.
# expect: no routed wiring, none of the 14 nets
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ctv ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 291 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 291 BY 1 STEP 54 0 ;
VIAS 0 ;
END VIAS
COMPONENTS 8 ;
    - u_chunk.q_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - u_chunk.q_reg\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 6156 2160 ) N ;
    - u_chunk.q_reg\[2\] SDFHx1_ASAP7_75t_L + PLACED ( 10152 2160 ) N ;
    - u_apb.ctrl_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 14148 2160 ) N ;
    - scan_lockup_0_0 DLLx1_ASAP7_75t_R + PLACED ( 10152 2430 ) FS ;
    - _301_ XOR2x2_ASAP7_75t_R + PLACED ( 4104 2430 ) FS ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 8100 2430 ) FS ;
    - scan_out_gate_0 AND2x2_ASAP7_75t_R + PLACED ( 16200 2160 ) N ;
END COMPONENTS
PINS 7 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 0 5000 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 20000 5000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 0 6000 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 20000 7000 ) N ;
    - s_axis_tdata[0] + NET s_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 0 8000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 0 2500 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 20000 2300 ) N ;
END PINS
NETS 14 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_chunk.q_reg\[0\] SI ) + USE SIGNAL ;
    - _010_ ( u_chunk.q_reg\[0\] QN ) ( u_chunk.q_reg\[1\] SI ) ( _301_ A ) + USE SIGNAL ;
    - _011_ ( _301_ Y ) ( u_chunk.q_reg\[1\] D ) + USE SIGNAL ;
    - _012_ ( u_chunk.q_reg\[1\] QN ) ( hold1 A ) + USE SIGNAL ;
    - net21 ( hold1 Y ) ( u_chunk.q_reg\[2\] SI ) + USE SIGNAL ;
    - _013_ ( u_chunk.q_reg\[2\] QN ) ( scan_lockup_0_0 D ) + USE SIGNAL ;
    - scan_lockup_0_0_q ( scan_lockup_0_0 Q ) ( u_apb.ctrl_reg\[0\] SI ) + USE SIGNAL ;
    - _014_ ( u_apb.ctrl_reg\[0\] QN ) ( scan_out_gate_0 A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_gate_0 Y ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( u_chunk.q_reg\[0\] CLK ) ( u_chunk.q_reg\[1\] CLK ) ( u_chunk.q_reg\[2\] CLK )
      ( scan_lockup_0_0 CLK ) + USE CLOCK ;
    - pclk ( PIN pclk ) ( u_apb.ctrl_reg\[0\] CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_chunk.q_reg\[0\] SE ) ( u_chunk.q_reg\[1\] SE ) ( u_chunk.q_reg\[2\] SE )
      ( u_apb.ctrl_reg\[0\] SE ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( scan_out_gate_0 B ) + USE SIGNAL ;
    - s_axis_tdata[0] ( PIN s_axis_tdata[0] ) ( _301_ B ) ( u_chunk.q_reg\[0\] D ) ( u_chunk.q_reg\[2\] D )
      ( u_apb.ctrl_reg\[0\] D ) + USE SIGNAL ;
END NETS
END DESIGN
