VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO test_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 7.56 BY 10.8 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 5.388 0.2 5.412 ;
    END
  END clk
  PIN ce_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 4.908 0.2 4.932 ;
    END
  END ce_in
  PIN addr_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 4.428 0.2 4.452 ;
    END
  END addr_in[0]
  PIN rd_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 3.948 0.2 3.972 ;
    END
  END rd_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
        RECT 0.5 0.5 7.06 0.6 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M4 ;
        RECT 0.5 10.2 7.06 10.3 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 7.56 10.8 ;
    LAYER M2 ;
      RECT 0 0 7.56 10.8 ;
    LAYER M3 ;
      RECT 0 0 7.56 10.8 ;
  END
END test_bank

MACRO test_stage
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 3 BY 2.5 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1.236 0.2 1.26 ;
    END
  END clk
  PIN rd_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 0.756 0.2 0.78 ;
    END
  END rd_out[0]
  OBS
    LAYER M1 ;
      RECT 0 0 3 2.5 ;
  END
END test_stage

MACRO fft_engine
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 9 BY 6 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.8 2.988 9 3.012 ;
    END
  END clk_core
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.8 1.452 9 1.476 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.8 1.932 9 1.956 ;
    END
  END scan_in[1]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.8 3.996 9 4.02 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.8 4.476 9 4.5 ;
    END
  END scan_out[1]
  OBS
    LAYER M1 ;
      RECT 0 0 9 6 ;
    LAYER M2 ;
      RECT 0 0 9 6 ;
    LAYER M3 ;
      RECT 0 0 9 6 ;
    LAYER M4 ;
      RECT 0 0 8.7 6 ;
    LAYER M5 ;
      RECT 0 0 9 6 ;
    LAYER M6 ;
      RECT 0 0 9 6 ;
  END
END fft_engine

END LIBRARY
