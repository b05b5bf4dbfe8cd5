# Two hold buffers of 0.131 um2 in 0.948 um2 of logic cells (13.8%). The tap
# and fill cells are left out of the total.
# expect: 2 hold buffers (hold*) of 0.13 um2 in 0.95 um2 of logic cells (13.846%
# expect: at or over the limit
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ctv ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 291 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - PHY_TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 2160 2160 ) N ;
    - PHY_TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 17694 2160 ) N ;
    - u_stage.q_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 2268 2160 ) N ;
    - u_stage.q_reg\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 4104 2160 ) N ;
    - _201_ AO21x1_ASAP7_75t_R + PLACED ( 3618 2160 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 5454 2160 ) N ;
    - hold2 HB1xp67_ASAP7_75t_R + PLACED ( 5724 2160 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 5940 2160 ) N ;
END COMPONENTS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( u_stage.q_reg\[0\] CLK ) ( u_stage.q_reg\[1\] CLK ) + USE CLOCK ;
    - _001_ ( u_stage.q_reg\[0\] QN ) ( _201_ A1 ) ( hold1 A ) + USE SIGNAL ;
    - net5 ( hold1 Y ) ( hold2 A ) + USE SIGNAL ;
    - net6 ( hold2 Y ) ( u_stage.q_reg\[1\] D ) + USE SIGNAL ;
END NETS
END DESIGN
