# ==========================================================================
# pins_west_on_north.def: west stream pin placed on the north edge
# ==========================================================================

# The floorplan check must report s_axis_tdata[1] under its pin rule.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ctv ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 358398 180900 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 6557 BY 1 STEP 54 0 ;
ROW ROW_653 asap7sc7p5t 2160 178470 FS DO 6557 BY 1 STEP 54 0 ;
PINS 3 ;
    - s_axis_tdata[0] + NET s_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 90126 ) N ;
    - s_axis_tdata[1] + NET s_axis_tdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 120024 180900 ) N ;
    - m_axi_rdata[0] + NET m_axi_rdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 150024 180900 ) N ;
END PINS
END DESIGN
