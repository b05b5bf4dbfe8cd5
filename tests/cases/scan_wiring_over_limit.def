# One chain of four flops and a lockup latch. The scan-only nets carry
# 14.3 um of 122.9 um routed (11.6%). The output of u_chunk.q_reg[0] also
# feeds _301_, so its 3.6 um are shared and not counted.
# expect: scan wiring 16.6 um of 122.9 um routed (13.52%
# expect: scan-only nets 14.3 um routed
# expect: branches of 1 shared hops 2.3 um
# expect: shared nets 1 (3.6 um
# expect: over the limit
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
    - scan_in[0] ( PIN scan_in[0] ) ( u_chunk.q_reg\[0\] SI ) + USE SIGNAL
      + ROUTED M4 ( 0 2500 ) ( 2100 * )
      NEW M3 ( 2100 2500 ) ( * 2300 )
      NEW M3 ( 2100 2500 ) VIA34 ;
    - _010_ ( u_chunk.q_reg\[0\] QN ) ( u_chunk.q_reg\[1\] SI ) ( _301_ A ) + USE SIGNAL
      + ROUTED M2 ( 3200 2300 ) ( 6100 * )
      NEW M3 ( 4000 2300 ) ( * 3000 )
      NEW M2 ( 4000 2300 ) VIA23 ;
    - _011_ ( _301_ Y ) ( u_chunk.q_reg\[1\] D ) + USE SIGNAL
      + ROUTED M2 ( 4100 3000 ) ( 6200 * ) ;
    - _012_ ( u_chunk.q_reg\[1\] QN ) ( hold1 A ) + USE SIGNAL
      + ROUTED M2 ( 7200 2300 ) ( 8000 * ) VIA23 ( * 2500 ) ;
    - net21 ( hold1 Y ) ( u_chunk.q_reg\[2\] SI ) + USE SIGNAL
      + ROUTED M2 ( 8300 2500 ) ( 10100 * )
      NEW M2 ( 10100 2500 ) RECT ( -50 -20 0 20 ) ;
    - _013_ ( u_chunk.q_reg\[2\] QN ) ( scan_lockup_0_0 D ) + USE SIGNAL
      + ROUTED M3 ( 11200 2300 ) ( * 2600 )
      NEW M2 ( 11200 2600 ) ( 10200 * ) ;
    - scan_lockup_0_0_q ( scan_lockup_0_0 Q ) ( u_apb.ctrl_reg\[0\] SI ) + USE SIGNAL
      + ROUTED M2 ( 10700 2600 ) ( 14100 * ) ;
    - _014_ ( u_apb.ctrl_reg\[0\] QN ) ( scan_out_gate_0 A ) + USE SIGNAL
      + ROUTED M2 ( 15200 2300 ) ( 16000 * ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_gate_0 Y ) + USE SIGNAL
      + ROUTED M2 ( 16300 2300 ) ( 18000 * )
      NEW M4 ( 18000 2300 ) ( 20000 * ) ;
    - core_clk ( PIN core_clk ) ( u_chunk.q_reg\[0\] CLK ) ( u_chunk.q_reg\[1\] CLK ) ( u_chunk.q_reg\[2\] CLK )
      ( scan_lockup_0_0 CLK ) + USE CLOCK
      + ROUTED M4 ( 0 5000 ) ( 11000 * )
      NEW M3 ( 2200 5000 ) ( * 2400 )
      NEW M3 ( 6200 5000 ) ( * 2400 )
      NEW M3 ( 10200 5000 ) ( * 2400 )
      NEW M3 ( 10500 5000 ) ( * 2700 ) ;
    - pclk ( PIN pclk ) ( u_apb.ctrl_reg\[0\] CLK ) + USE CLOCK
      + ROUTED M4 ( 20000 5000 ) ( 14200 * )
      NEW M3 ( 14200 5000 ) ( * 2400 ) ;
    - scan_en ( PIN scan_en ) ( u_chunk.q_reg\[0\] SE ) ( u_chunk.q_reg\[1\] SE ) ( u_chunk.q_reg\[2\] SE )
      ( u_apb.ctrl_reg\[0\] SE ) + USE SIGNAL
      + ROUTED M4 ( 0 6000 ) ( 14300 * )
      NEW M3 ( 2300 6000 ) ( * 2400 )
      NEW M3 ( 6300 6000 ) ( * 2400 )
      NEW M3 ( 10300 6000 ) ( * 2400 )
      NEW M3 ( 14300 6000 ) ( * 2400 ) ;
    - test_mode ( PIN test_mode ) ( scan_out_gate_0 B ) + USE SIGNAL
      + ROUTED M4 ( 20000 7000 ) ( 16400 * )
      NEW M3 ( 16400 7000 ) ( * 2400 ) ;
    - s_axis_tdata[0] ( PIN s_axis_tdata[0] ) ( _301_ B ) ( u_chunk.q_reg\[0\] D ) ( u_chunk.q_reg\[2\] D )
      ( u_apb.ctrl_reg\[0\] D ) + USE SIGNAL
      + ROUTED M4 ( 0 8000 ) ( 14400 * )
      NEW M3 ( 2400 8000 ) ( * 2300 )
      NEW M3 ( 4200 8000 ) ( * 3000 )
      NEW M3 ( 10400 8000 ) ( * 2300 )
      NEW M3 ( 14400 8000 ) ( * 2300 ) ;
END NETS
END DESIGN
