VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bsc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30240 3240 ) ;
ROW ROW_0 asap7sc7p5t 108 270 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 108 540 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 108 810 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 108 1080 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 108 1350 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 108 1620 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 108 1890 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 108 2160 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 108 2430 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 108 2700 FS DO 556 BY 1 STEP 54 0 ;
TRACKS X 12 DO 630 STEP 48 LAYER M2 ;
TRACKS Y 12 DO 67 STEP 48 LAYER M2 ;
COMPONENTS 74 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 108 270 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 108 540 ) FS ;
    - TAP_2 TAPCELL_ASAP7_75t_L + FIXED ( 108 810 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_L + FIXED ( 108 1080 ) FS ;
    - FILLER_0_0 FILLER_ASAP7_75t_L + PLACED ( 5076 270 ) N ;
    - FILLER_1_0 FILLER_ASAP7_75t_L + PLACED ( 5076 540 ) FS ;
    - spare_g00_aoi AOI21x1_ASAP7_75t_L + FIXED ( 3564 270 ) N ;
    - spare_g00_buf0 BUFx2_ASAP7_75t_L + FIXED ( 4266 540 ) FS ;
    - spare_g00_buf1 BUFx4_ASAP7_75t_L + FIXED ( 4536 540 ) FS ;
    - spare_g00_flop0 SDFHx1_ASAP7_75t_L + FIXED ( 1080 270 ) N ;
    - spare_g00_flop1 SDFHx1_ASAP7_75t_L + FIXED ( 1080 540 ) FS ;
    - spare_g00_inv0 INVx2_ASAP7_75t_L + FIXED ( 3726 540 ) FS ;
    - spare_g00_mux AO22x1_ASAP7_75t_L + FIXED ( 3078 270 ) N ;
    - spare_g00_nand0 NAND2x1_ASAP7_75t_L + FIXED ( 2430 540 ) FS ;
    - spare_g00_nand1 NAND2x1_ASAP7_75t_L + FIXED ( 6048 540 ) FS ;
    - spare_g00_nor0 NOR2x1_ASAP7_75t_L + FIXED ( 3078 540 ) FS ;
    - spare_g00_nor1 NOR2x1_ASAP7_75t_L + FIXED ( 3402 540 ) FS ;
    - spare_g00_oai OAI21x1_ASAP7_75t_L + FIXED ( 3996 270 ) N ;
    - spare_g00_tie_high TIEHIx1_ASAP7_75t_L + FIXED ( 4914 540 ) FS ;
    - spare_g00_tie_low TIELOx1_ASAP7_75t_L + FIXED ( 4428 270 ) N ;
    - spare_g00_xor XOR2x1_ASAP7_75t_L + FIXED ( 2430 270 ) N ;
    - spare_g01_aoi AOI21x1_ASAP7_75t_L + FIXED ( 15552 1350 ) N ;
    - spare_g01_buf0 BUFx2_ASAP7_75t_L + FIXED ( 16254 1620 ) FS ;
    - spare_g01_buf1 BUFx3_ASAP7_75t_L + FIXED ( 16524 1620 ) FS ;
    - spare_g01_flop0 SDFHx1_ASAP7_75t_L + FIXED ( 13068 1350 ) N ;
    - spare_g01_flop1 SDFHx1_ASAP7_75t_L + FIXED ( 13068 1620 ) FS ;
    - spare_g01_inv0 INVx2_ASAP7_75t_L + FIXED ( 15714 1620 ) FS ;
    - spare_g01_inv1 INVx4_ASAP7_75t_L + FIXED ( 15930 1620 ) FS ;
    - spare_g01_mux AO22x1_ASAP7_75t_L + FIXED ( 15066 1350 ) N ;
    - spare_g01_nand0 NAND2x1_ASAP7_75t_L + FIXED ( 14418 1620 ) FS ;
    - spare_g01_nand1 NAND2x1_ASAP7_75t_L + FIXED ( 14742 1620 ) FS ;
    - spare_g01_nor0 NOR2x1_ASAP7_75t_L + FIXED ( 15066 1620 ) FS ;
    - spare_g01_nor1 NOR2x1_ASAP7_75t_L + FIXED ( 15390 1620 ) FS ;
    - spare_g01_oai OAI21x1_ASAP7_75t_L + FIXED ( 15984 1350 ) N ;
    - spare_g01_tie_high TIEHIx1_ASAP7_75t_L + FIXED ( 16902 1620 ) FS ;
    - spare_g01_tie_low TIELOx1_ASAP7_75t_L + FIXED ( 16416 1350 ) N ;
    - spare_g01_xor XOR2x1_ASAP7_75t_L + FIXED ( 14418 1350 ) N ;
    - spare_g02_aoi AOI21x1_ASAP7_75t_L + FIXED ( 27540 2430 ) N ;
    - spare_g02_buf0 BUFx2_ASAP7_75t_L + FIXED ( 28242 2700 ) FS ;
    - spare_g02_buf1 BUFx4_ASAP7_75t_L + FIXED ( 28512 2700 ) FS ;
    - spare_g02_flop0 SDFHx1_ASAP7_75t_L + FIXED ( 25056 2430 ) N ;
    - spare_g02_flop1 SDFHx1_ASAP7_75t_L + FIXED ( 25056 2700 ) FS ;
    - spare_g02_inv0 INVx2_ASAP7_75t_L + FIXED ( 27702 2700 ) FS ;
    - spare_g02_inv1 INVx4_ASAP7_75t_L + FIXED ( 27918 2700 ) FS ;
    - spare_g02_mux AO22x1_ASAP7_75t_L + FIXED ( 27054 2430 ) N ;
    - spare_g02_nand0 NAND2x1_ASAP7_75t_L + FIXED ( 26406 2700 ) FS ;
    - spare_g02_nand1 NAND2x1_ASAP7_75t_L + FIXED ( 26730 2700 ) FS ;
    - spare_g02_nor0 NOR2x1_ASAP7_75t_L + FIXED ( 27054 2700 ) FS ;
    - spare_g02_nor1 NOR2x1_ASAP7_75t_L + FIXED ( 27378 2700 ) FS ;
    - spare_g02_oai OAI21x1_ASAP7_75t_L + FIXED ( 27972 2430 ) N ;
    - spare_g02_tie_high TIEHIx1_ASAP7_75t_L + FIXED ( 28890 2700 ) FS ;
    - spare_g02_tie_low TIELOx1_ASAP7_75t_L + FIXED ( 28404 2430 ) N ;
    - spare_g02_xor XOR2x1_ASAP7_75t_L + FIXED ( 26406 2430 ) N ;
    - u_eco_fix NAND2x1_ASAP7_75t_L + PLACED ( 8100 1080 ) FS ;
    - u_scan_hold HB1xp67_ASAP7_75t_L + SOURCE TIMING
      + PLACED ( 9072 1890 ) N ;
    - u_scan_enable_buffer BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 9720 1890 ) N ;
    - u_regfile.u_read0 AO22x1_ASAP7_75t_L + PLACED ( 10800 2160 ) FS ;
    - u_regfile.u_read1 AO22x1_ASAP7_75t_L + PLACED ( 11340 2160 ) FS ;
    - u_regfile.u_revision.g_bit\[0\].u_high TIEHIx1_ASAP7_75t_L + FIXED ( 2160 2160 ) FS ;
    - u_regfile.u_revision.g_bit\[0\].u_low TIELOx1_ASAP7_75t_L + FIXED ( 2322 2160 ) FS ;
    - u_regfile.u_revision.g_bit\[1\].u_high TIEHIx1_ASAP7_75t_L + FIXED ( 2700 2160 ) FS ;
    - u_regfile.u_revision.g_bit\[1\].u_low TIELOx1_ASAP7_75t_L + FIXED ( 2862 2160 ) FS ;
    - u_regfile.u_revision.g_bit\[2\].u_high TIEHIx1_ASAP7_75t_L + FIXED ( 3240 2160 ) FS ;
    - u_regfile.u_revision.g_bit\[2\].u_low TIELOx1_ASAP7_75t_L + FIXED ( 3402 2160 ) FS ;
    - u_regfile.u_revision.g_bit\[3\].u_high TIEHIx1_ASAP7_75t_L + FIXED ( 3780 2160 ) FS ;
    - u_regfile.u_revision.g_bit\[3\].u_low TIELOx1_ASAP7_75t_L + FIXED ( 3942 2160 ) FS ;
    - u_regfile.u_revision.g_bit\[4\].u_high TIEHIx1_ASAP7_75t_L + FIXED ( 4320 2160 ) FS ;
    - u_regfile.u_revision.g_bit\[4\].u_low TIELOx1_ASAP7_75t_L + FIXED ( 4482 2160 ) FS ;
    - u_regfile.u_revision.g_bit\[5\].u_high TIEHIx1_ASAP7_75t_L + FIXED ( 4860 2160 ) FS ;
    - u_regfile.u_revision.g_bit\[5\].u_low TIELOx1_ASAP7_75t_L + FIXED ( 5022 2160 ) FS ;
    - u_regfile.u_revision.g_bit\[6\].u_high TIEHIx1_ASAP7_75t_L + FIXED ( 5400 2160 ) FS ;
    - u_regfile.u_revision.g_bit\[6\].u_low TIELOx1_ASAP7_75t_L + FIXED ( 5562 2160 ) FS ;
    - u_regfile.u_revision.g_bit\[7\].u_high TIEHIx1_ASAP7_75t_L + FIXED ( 5940 2160 ) FS ;
    - u_regfile.u_revision.g_bit\[7\].u_low TIELOx1_ASAP7_75t_L + FIXED ( 8100 2160 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 15120 3048 ) S ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 16080 3048 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 32 ;
    - clk ( PIN clk ) ( spare_g00_flop0 CLK ) ( spare_g00_flop1 CLK ) ( spare_g01_flop0 CLK ) ( spare_g01_flop1 CLK )
      + USE CLOCK
      + ROUTED M5 ( 15120 3048 ) ( * 1500 )
      NEW M4 ( 1500 1500 ) ( 15120 * ) ;
    - reg_clk ( PIN reg_clk ) ( spare_g02_flop0 CLK ) ( spare_g02_flop1 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( spare_g00_flop0 SE ) ( spare_g00_flop1 SE ) ( u_scan_enable_buffer A ) + USE SIGNAL ;
    - scan_enable_1 ( u_scan_enable_buffer Y ) ( spare_g01_flop0 SE ) ( spare_g01_flop1 SE ) ( spare_g02_flop0 SE )
      ( spare_g02_flop1 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( spare_g00_flop0 SI ) + USE SIGNAL ;
    - scan_link_0 ( spare_g00_flop0 QN ) ( spare_g00_flop1 SI ) + USE SIGNAL ;
    - scan_link_1 ( spare_g00_flop1 QN ) ( u_scan_hold A ) + USE SIGNAL ;
    - scan_link_2 ( u_scan_hold Y ) ( spare_g01_flop0 SI ) + USE SIGNAL ;
    - scan_link_3 ( spare_g01_flop0 QN ) ( spare_g01_flop1 SI ) + USE SIGNAL ;
    - scan_link_4 ( spare_g01_flop1 QN ) ( spare_g02_flop0 SI ) + USE SIGNAL ;
    - scan_link_5 ( spare_g02_flop0 QN ) ( spare_g02_flop1 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( spare_g02_flop1 QN ) + USE SIGNAL ;
    - spare_g00_tie_low ( spare_g00_flop0 D ) ( spare_g00_xor A ) ( spare_g00_xor B ) ( spare_g00_mux A1 ) ( spare_g00_mux A2 )
      ( spare_g00_mux B1 ) ( spare_g00_mux B2 ) ( spare_g00_aoi A1 ) ( spare_g00_aoi A2 ) ( spare_g00_aoi B )
      ( spare_g00_oai A1 ) ( spare_g00_oai A2 ) ( spare_g00_oai B ) ( spare_g00_tie_low L ) ( spare_g00_flop1 D )
      ( spare_g00_nand0 A ) ( spare_g00_nand0 B ) ( spare_g00_nand1 A ) ( spare_g00_nand1 B ) ( spare_g00_nor0 A )
      ( spare_g00_nor0 B ) ( spare_g00_nor1 A ) ( spare_g00_nor1 B ) ( spare_g00_inv0 A ) ( spare_g00_buf0 A )
      ( spare_g00_buf1 A ) + USE SIGNAL ;
    - spare_g01_tie_low ( spare_g01_flop0 D ) ( spare_g01_xor A ) ( spare_g01_xor B ) ( spare_g01_mux A1 ) ( spare_g01_mux A2 )
      ( spare_g01_mux B1 ) ( spare_g01_mux B2 ) ( spare_g01_aoi A1 ) ( spare_g01_aoi A2 ) ( spare_g01_aoi B )
      ( spare_g01_oai A1 ) ( spare_g01_oai A2 ) ( spare_g01_oai B ) ( spare_g01_tie_low L ) ( spare_g01_flop1 D )
      ( spare_g01_nand0 A ) ( spare_g01_nand0 B ) ( spare_g01_nand1 A ) ( spare_g01_nand1 B ) ( spare_g01_nor0 A )
      ( spare_g01_nor1 A ) ( spare_g01_nor1 B ) ( spare_g01_inv0 A ) ( spare_g01_inv1 A ) ( spare_g01_buf0 A )
      ( spare_g01_buf1 A ) ( u_eco_fix B ) + USE SIGNAL ;
    - spare_g02_tie_low ( spare_g02_flop0 D ) ( spare_g02_xor A ) ( spare_g02_xor B ) ( spare_g02_mux A1 ) ( spare_g02_mux A2 )
      ( spare_g02_mux B1 ) ( spare_g02_mux B2 ) ( spare_g02_aoi A1 ) ( spare_g02_aoi A2 ) ( spare_g02_aoi B )
      ( spare_g02_oai A1 ) ( spare_g02_oai A2 ) ( spare_g02_oai B ) ( spare_g02_tie_low L ) ( spare_g02_flop1 D )
      ( spare_g02_nand0 A ) ( spare_g02_nand0 B ) ( spare_g02_nand1 A ) ( spare_g02_nand1 B ) ( spare_g02_nor0 A )
      ( spare_g02_nor0 B ) ( spare_g02_nor1 A ) ( spare_g02_nor1 B ) ( spare_g02_inv0 A ) ( spare_g02_inv1 A )
      ( spare_g02_buf0 A ) ( spare_g02_buf1 A ) + USE SIGNAL ;
    - eco_fix_a ( spare_g00_xor Y ) ( u_eco_fix A ) + USE SIGNAL
      + ROUTED M2 ( 2700 400 ) ( 8200 * )
      NEW M3 ( 8200 400 ) ( * 1200 ) ;
    - u_regfile.u_revision.revision\[0\] ( u_regfile.u_revision.g_bit\[0\].u_high H ) ( u_regfile.u_read0 A1 ) + USE SIGNAL ;
    - u_regfile.u_revision.revision\[1\] ( u_regfile.u_revision.g_bit\[1\].u_high H ) ( u_regfile.u_read0 A2 ) + USE SIGNAL ;
    - u_regfile.u_revision.revision\[2\] ( u_regfile.u_revision.g_bit\[2\].u_low L ) ( u_regfile.u_read0 B1 ) + USE SIGNAL ;
    - u_regfile.u_revision.revision\[3\] ( u_regfile.u_revision.g_bit\[3\].u_low L ) ( u_regfile.u_read0 B2 ) + USE SIGNAL ;
    - u_regfile.u_revision.revision\[4\] ( u_regfile.u_revision.g_bit\[4\].u_low L ) ( u_regfile.u_read1 A1 ) + USE SIGNAL ;
    - u_regfile.u_revision.revision\[5\] ( u_regfile.u_revision.g_bit\[5\].u_low L ) ( u_regfile.u_read1 A2 ) + USE SIGNAL ;
    - u_regfile.u_revision.revision\[6\] ( u_regfile.u_revision.g_bit\[6\].u_low L ) ( u_regfile.u_read1 B1 ) + USE SIGNAL ;
    - u_regfile.u_revision.revision\[7\] ( u_regfile.u_revision.g_bit\[7\].u_low L ) ( u_regfile.u_read1 B2 ) + USE SIGNAL ;
    - _100_ ( u_regfile.u_revision.g_bit\[0\].u_low L ) + USE SIGNAL ;
    - _101_ ( u_regfile.u_revision.g_bit\[1\].u_low L ) + USE SIGNAL ;
    - _102_ ( u_regfile.u_revision.g_bit\[2\].u_high H ) + USE SIGNAL ;
    - _103_ ( u_regfile.u_revision.g_bit\[3\].u_high H ) + USE SIGNAL ;
    - _104_ ( u_regfile.u_revision.g_bit\[4\].u_high H ) + USE SIGNAL ;
    - _105_ ( u_regfile.u_revision.g_bit\[5\].u_high H ) + USE SIGNAL ;
    - _106_ ( u_regfile.u_revision.g_bit\[6\].u_high H ) + USE SIGNAL ;
    - _107_ ( u_regfile.u_revision.g_bit\[7\].u_high H ) + USE SIGNAL ;
END NETS
END DESIGN
