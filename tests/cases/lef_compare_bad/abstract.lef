VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO llc_bank
  FOREIGN llc_bank 0 0 ;
  CLASS BLOCK ;
  SIZE 509.004 BY 200.0 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 98.5 0.2 98.55 ;
    END
  END core_clk
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 508.804 130.0 509.004 130.05 ;
    END
  END scan_out[0]
  OBS
    LAYER M1 ;
      RECT 0 0 474.004 197.1 ;
      RECT 474.004 0 509.004 197.1 ;
    LAYER M5 ;
      RECT 0 0 509.004 197.1 ;
  END
END llc_bank

END LIBRARY
