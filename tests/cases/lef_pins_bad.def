# layout side of lef_pins_bad.lef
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
        + LAYER M9 ( -12400 -60489 ) ( -9200 60489 )
        + FIXED ( 191080 61560 ) N ;
    - tap_valid + NET tap_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 149724 42 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 172188 42 ) N ;
    - in_ready + NET in_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 172496 35 ) N ;
    - clk_smp + NET clk_smp + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 7164 ) N ;
END PINS
END DESIGN
