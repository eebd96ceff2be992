# expect FAIL: spare clusters
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN interleave_cal ;
UNITS DISTANCE MICRONS 1000 ;
PROPERTYDEFINITIONS
    DESIGN SPARE_PITCH REAL 20 ;
END PROPERTYDEFINITIONS
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 500 BY 1 STEP 54 0 ;
COMPONENTS 31 ;
    - spare_0_flop SDFHx1_ASAP7_75t_L + FIXED ( 3240 1080 ) N ;
    - spare_0_nand_0 NAND2x1_ASAP7_75t_L + FIXED ( 4590 1080 ) N ;
    - spare_0_nand_1 NAND2x1_ASAP7_75t_L + PLACED ( 4914 1080 ) N ;
    - spare_0_inv_0 INVx1_ASAP7_75t_L + FIXED ( 5238 1080 ) N ;
    - spare_0_inv_1 INVx1_ASAP7_75t_L + FIXED ( 5400 1080 ) N ;
    - spare_0_tie_lo TIELOx1_ASAP7_75t_L + FIXED ( 5562 1080 ) N ;
    - spare_0_nor_0 NOR2x1_ASAP7_75t_L + FIXED ( 3240 1350 ) FS ;
    - spare_0_nor_1 NOR2x1_ASAP7_75t_L + FIXED ( 3564 1350 ) FS ;
    - spare_0_aoi21 AOI21x1_ASAP7_75t_L + FIXED ( 3888 1350 ) FS ;
    - spare_0_oai21 OAI21x1_ASAP7_75t_L + FIXED ( 4320 1350 ) FS ;
    - spare_0_xor XOR2x1_ASAP7_75t_L + FIXED ( 4752 1350 ) FS ;
    - spare_0_buf_0 BUFx2_ASAP7_75t_L + FIXED ( 5400 1350 ) FS ;
    - spare_0_buf_1 BUFx2_ASAP7_75t_L + FIXED ( 5670 1350 ) FS ;
    - spare_0_tie_hi TIEHIx1_ASAP7_75t_L + FIXED ( 5940 1350 ) FS ;
    - spare_1_flop SDFHx1_ASAP7_75t_L + FIXED ( 18900 1080 ) N ;
    - spare_1_nand_0 NAND2x1_ASAP7_75t_L + FIXED ( 20250 1080 ) N ;
    - spare_1_nand_1 NAND2x1_ASAP7_75t_L + FIXED ( 20574 1080 ) N ;
    - spare_1_inv_0 INVx1_ASAP7_75t_L + FIXED ( 20898 1080 ) N ;
    - spare_1_inv_1 INVx1_ASAP7_75t_L + FIXED ( 21060 1080 ) N ;
    - spare_1_tie_lo TIELOx1_ASAP7_75t_L + FIXED ( 21222 1080 ) N ;
    - spare_1_nor_0 NOR2x1_ASAP7_75t_L + FIXED ( 18900 1350 ) FS ;
    - spare_1_nor_1 NOR2x1_ASAP7_75t_L + FIXED ( 19224 1350 ) FS ;
    - spare_1_aoi21 AOI21x1_ASAP7_75t_L + FIXED ( 19548 1350 ) FS ;
    - spare_1_oai21 OAI21x1_ASAP7_75t_L + FIXED ( 19980 1350 ) FS ;
    - spare_1_buf_0 BUFx2_ASAP7_75t_L + FIXED ( 21060 1350 ) FS ;
    - spare_1_buf_1 BUFx2_ASAP7_75t_R + FIXED ( 21330 1350 ) FS ;
    - spare_1_tie_hi TIEHIx1_ASAP7_75t_L + FIXED ( 21600 1350 ) FS ;
    - u_clkctl_smp.u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 10044 1080 ) N ;
    - u_clkctl_fab.u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 12042 1080 ) N ;
    - clk_smp_buffer BUFx2_ASAP7_75t_R + PLACED ( 14040 1080 ) N ;
    - g_hist\[0\].u_lane.u_ram.u_macro fakeregfile_64x64 + FIXED ( 22000 3000 ) N ;
END COMPONENTS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 5940 1350 ) ( 7020 1620 ) ;
END BLOCKAGES
NETS 7 ;
    - clk_fab_root ( u_clkctl_fab.u_gate.u_icg GCLK ) ( spare_0_flop CLK ) + USE CLOCK ;
    - clk_smp_root ( u_clkctl_smp.u_gate.u_icg GCLK ) ( clk_smp_buffer A ) + USE CLOCK ;
    - clk_smp_branch ( clk_smp_buffer Y ) ( spare_1_flop CLK ) + USE CLOCK ;
    - spare_0_lo ( spare_0_flop D ) ( spare_0_flop SI ) ( spare_0_tie_lo L ) + USE SIGNAL ;
    - spare_0_hi ( spare_0_nand_0 A ) ( spare_0_nand_0 B ) ( spare_0_tie_hi H ) + USE SIGNAL ;
    - spare_1_lo ( spare_1_flop D ) ( spare_1_flop SI ) ( spare_1_tie_lo L ) + USE SIGNAL ;
    - spare_1_hi ( spare_1_nand_0 A ) ( spare_1_nand_0 B ) ( spare_1_tie_hi H ) + USE SIGNAL ;
END NETS
END DESIGN
