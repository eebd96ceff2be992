# expect FAIL: outline
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN interleave_cal ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 204800 128000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3608 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 3608 BY 1 STEP 54 0 ;
ROW ROW_447 asap7sc7p5t 1080 121770 N DO 3608 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - g_hist\[0\].u_lane.u_ram.u_macro fakeregfile_64x64 + FIXED ( 20000 20000 ) N ;
    - u_clkctl_smp.u_mux.u_mux AO22x2_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - u_clkctl_fab.u_mux.u_mux AO22x2_ASAP7_75t_SL + PLACED ( 4000 1080 ) N ;
    - u_tap.tap_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
    - u_fifo_in.u_sync_wr_gray.stage\[0\]\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 9000 1080 ) N ;
    - u_seq.state\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 12000 1350 ) FS ;
END COMPONENTS
PINS 4 ;
    - tap_data[0] + NET tap_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 30000 ) N ;
    - clk_smp + NET clk_smp + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5004 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 10044 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 11056 ) N ;
END PINS
NETS 6 ;
    - clk_smp_root ( u_clkctl_smp.u_mux.u_mux Y ) ( u_tap.tap_q\[0\]$_DFF_P_ CLK ) ( u_seq.state\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - clk_fab_root ( u_clkctl_fab.u_mux.u_mux Y ) ( u_fifo_in.u_sync_wr_gray.stage\[0\]\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_tap.tap_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain_0_1 ( u_tap.tap_q\[0\]$_DFF_P_ QN ) ( u_fifo_in.u_sync_wr_gray.stage\[0\]\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[0] ( u_fifo_in.u_sync_wr_gray.stage\[0\]\[0\]$_DFF_P_ QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - tap_data[0] ( PIN tap_data[0] ) ( u_tap.tap_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
