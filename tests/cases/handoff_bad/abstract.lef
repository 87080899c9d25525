VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO llc_bank
  FOREIGN llc_bank 0 0 ;
  CLASS BLOCK ;
  SIZE 558.846 BY 200 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 108.144 0.084 108.168 ;
    END
  END core_clk
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  558.762 10.008 558.846 10.032 ;
    END
  END scan_out[0]
  OBS
    LAYER M1 ;
     RECT  0 0 558.846 200 ;
  END
END llc_bank
END LIBRARY
