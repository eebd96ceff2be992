# expect FAIL: spare reach, spare domains
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN interleave_cal ;
UNITS DISTANCE MICRONS 1000 ;
PROPERTYDEFINITIONS
    DESIGN SPARE_PITCH REAL 20 ;
END PROPERTYDEFINITIONS
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 16 ;
    - spare_0_flop SDFHx1_ASAP7_75t_L + FIXED ( 2160 1080 ) N ;
    - spare_0_nand_0 NAND2x1_ASAP7_75t_L + FIXED ( 3510 1080 ) N ;
    - spare_0_nand_1 NAND2x1_ASAP7_75t_L + FIXED ( 3834 1080 ) N ;
    - spare_0_inv_0 INVx1_ASAP7_75t_L + FIXED ( 4158 1080 ) N ;
    - spare_0_inv_1 INVx1_ASAP7_75t_L + FIXED ( 4320 1080 ) N ;
    - spare_0_tie_lo TIELOx1_ASAP7_75t_L + FIXED ( 4482 1080 ) N ;
    - spare_0_nor_0 NOR2x1_ASAP7_75t_L + FIXED ( 2160 1350 ) FS ;
    - spare_0_nor_1 NOR2x1_ASAP7_75t_L + FIXED ( 2484 1350 ) FS ;
    - spare_0_aoi21 AOI21x1_ASAP7_75t_L + FIXED ( 2808 1350 ) FS ;
    - spare_0_oai21 OAI21x1_ASAP7_75t_L + FIXED ( 3240 1350 ) FS ;
    - spare_0_xor XOR2x1_ASAP7_75t_L + FIXED ( 3672 1350 ) FS ;
    - spare_0_buf_0 BUFx2_ASAP7_75t_L + FIXED ( 4320 1350 ) FS ;
    - spare_0_buf_1 BUFx2_ASAP7_75t_L + FIXED ( 4590 1350 ) FS ;
    - spare_0_tie_hi TIEHIx1_ASAP7_75t_L + FIXED ( 4860 1350 ) FS ;
    - u_clkctl_smp.u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 10044 1080 ) N ;
    - u_clkctl_fab.u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 12042 1080 ) N ;
END COMPONENTS
NETS 3 ;
    - clk_smp_root ( u_clkctl_smp.u_gate.u_icg GCLK ) ( spare_0_flop CLK ) + USE CLOCK ;
    - spare_0_lo ( spare_0_flop D ) ( spare_0_flop SI ) ( spare_0_tie_lo L ) + USE SIGNAL ;
    - spare_0_hi ( spare_0_nand_0 A ) ( spare_0_nand_0 B ) ( spare_0_tie_hi H ) + USE SIGNAL ;
END NETS
END DESIGN
