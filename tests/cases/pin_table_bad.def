# expect FAIL: unparsed PINS entry: in_valid; no placement: tap_valid; no clock: dbg_flag
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN interleave_cal ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 196992 123120 ) ;
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -1600 -60489 ) ( 1600 60489 )
        + FIXED ( 191080 61560 ) N ;
    - tap_data[0] + NET tap_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1740 42 ) N ;
    - tap_valid + NET tap_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 ) ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + POLYGON M5 ( -12 -42 ) ( 12 -42 ) ( 12 42 ) ( -12 42 )
        + FIXED ( 172188 42 ) N ;
    - dbg_flag + NET dbg_flag + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 180000 42 ) N ;
END PINS
END DESIGN
