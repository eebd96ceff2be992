# expect FAIL: size:; shape: tap_valid; shape: in_valid; shape: VDD; only in the DEF: in_ready; only in the LEF: dbg_flag; direction: clk_smp
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO interleave_cal
  FOREIGN interleave_cal 0 0 ;
  CLASS BLOCK ;
  SIZE 196.992 BY 123.336 ;
  PIN clk_smp
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7.152 0.084 7.176 ;
    END
  END clk_smp
  PIN tap_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.766 0 149.79 0.084 ;
    END
  END tap_valid
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  172.176 0 172.2 0.084 ;
    END
  END in_valid
  PIN dbg_flag
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  180.0 0 180.024 0.084 ;
    END
  END dbg_flag
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  189.48 1.071 192.68 122.049 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 196.992 123.12 ;
  END
END interleave_cal
END LIBRARY
