# Abstract cut off inside the second pin, with no END of macro or library
# expect: LEF data from tests/cases/handoff_lef_truncated.lef is discarded
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ctv
  FOREIGN ctv 0 0 ;
  CLASS BLOCK ;
  SIZE 422.442 BY 213.3 ;
  PIN apb_paddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 10.044 0.216 10.116 ;
    END
  END apb_paddr[0]
  PIN apb_paddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
