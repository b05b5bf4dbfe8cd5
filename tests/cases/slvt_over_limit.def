# Three of the nine logic cells are SLVT (33.3%). The tap, decap and fill
# cells and the macro would bring the share under the limit if they counted.
# expect: 3 SLVT of 9 logic instances (33.33%
# expect: over the limit
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ctv ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 50000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 661 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 661 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
    - PHY_TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 2160 2160 ) N ;
    - PHY_TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 2160 2430 ) FS ;
    - u_ram fakeram_256x64 + FIXED ( 20000 5000 ) N ;
    - u_stage.q_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 2268 2160 ) N ;
    - u_stage.q_reg\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 3618 2160 ) N ;
    - u_stage.q_reg\[2\] SDFHx1_ASAP7_75t_L + PLACED ( 2268 2430 ) FS ;
    - _101_ INVx1_ASAP7_75t_SL + PLACED ( 4968 2160 ) N ;
    - _102_ NAND2x1_ASAP7_75t_SL + PLACED ( 5130 2160 ) N ;
    - _103_ AO21x1_ASAP7_75t_R + PLACED ( 5454 2160 ) N ;
    - _104_ XOR2x2_ASAP7_75t_R + PLACED ( 3618 2430 ) FS ;
    - _105_ INVx1_ASAP7_75t_L + PLACED ( 4212 2430 ) FS ;
    - rebuffer7 BUFx2_ASAP7_75t_SL + PLACED ( 4374 2430 ) FS ;
    - DECAP_0 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 5778 2160 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 4644 2430 ) FS ;
    - FILLER_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 4698 2430 ) FS ;
END COMPONENTS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( u_stage.q_reg\[0\] CLK ) ( u_stage.q_reg\[1\] CLK ) ( u_stage.q_reg\[2\] CLK ) + USE CLOCK ;
    - _001_ ( u_stage.q_reg\[0\] QN ) ( _101_ A ) ( _102_ A ) + USE SIGNAL ;
    - _002_ ( _101_ Y ) ( _103_ A1 ) + USE SIGNAL ;
    - _003_ ( _102_ Y ) ( rebuffer7 A ) + USE SIGNAL ;
END NETS
END DESIGN
