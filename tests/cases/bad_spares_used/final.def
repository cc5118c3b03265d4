# Written by python3 tests/cases/bad_spares_used/make_case.py; do not edit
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
COMPONENTS 56 ;
    - spare_g00_flop0 SDFHx1_ASAP7_75t_L + FIXED ( 1080 270 ) N ;
    - spare_g00_xor XOR2x1_ASAP7_75t_L + FIXED ( 2430 270 ) N ;
    - spare_g00_mux AO22x1_ASAP7_75t_L + FIXED ( 3078 270 ) N ;
    - spare_g00_aoi AOI21x1_ASAP7_75t_L + FIXED ( 3564 270 ) N ;
    - spare_g00_oai OAI21x1_ASAP7_75t_L + FIXED ( 3996 270 ) N ;
    - spare_g00_tie_low TIELOx1_ASAP7_75t_L + FIXED ( 4428 270 ) N ;
    - spare_g00_flop1 SDFHx1_ASAP7_75t_L + FIXED ( 1080 540 ) FS ;
    - spare_g00_nand0 NAND2x1_ASAP7_75t_L + FIXED ( 2430 540 ) FS ;
    - spare_g00_nand1 NAND2x1_ASAP7_75t_L + FIXED ( 2754 540 ) FS ;
    - spare_g00_nor0 NOR2x1_ASAP7_75t_L + FIXED ( 3078 540 ) FS ;
    - spare_g00_nor1 NOR2x1_ASAP7_75t_L + FIXED ( 3402 540 ) FS ;
    - spare_g00_inv0 INVx2_ASAP7_75t_L + FIXED ( 3726 540 ) FS ;
    - spare_g00_inv1 INVx4_ASAP7_75t_L + FIXED ( 3942 540 ) FS ;
    - spare_g00_buf0 BUFx2_ASAP7_75t_L + FIXED ( 4266 540 ) FS ;
    - spare_g00_buf1 BUFx4_ASAP7_75t_L + FIXED ( 4536 540 ) FS ;
    - spare_g00_tie_high TIEHIx1_ASAP7_75t_L + FIXED ( 4914 540 ) FS ;
    - spare_g01_flop0 SDFHx1_ASAP7_75t_L + FIXED ( 13068 1350 ) N ;
    - spare_g01_xor XOR2x1_ASAP7_75t_L + FIXED ( 14418 1350 ) N ;
    - spare_g01_mux AO22x1_ASAP7_75t_L + FIXED ( 15066 1350 ) N ;
    - spare_g01_aoi AOI21x1_ASAP7_75t_L + FIXED ( 15552 1350 ) N ;
    - spare_g01_oai OAI21x1_ASAP7_75t_L + FIXED ( 15984 1350 ) N ;
    - spare_g01_tie_low TIELOx1_ASAP7_75t_L + FIXED ( 16416 1350 ) N ;
    - spare_g01_flop1 SDFHx1_ASAP7_75t_L + FIXED ( 13068 1620 ) FS ;
    - spare_g01_nand0 NAND2x1_ASAP7_75t_L + FIXED ( 14418 1620 ) FS ;
    - spare_g01_nand1 NAND2x1_ASAP7_75t_L + FIXED ( 14742 1620 ) FS ;
    - spare_g01_nor0 NOR2x1_ASAP7_75t_L + FIXED ( 15066 1620 ) FS ;
    - spare_g01_nor1 NOR2x1_ASAP7_75t_L + FIXED ( 15390 1620 ) FS ;
    - spare_g01_inv0 INVx2_ASAP7_75t_L + FIXED ( 15714 1620 ) FS ;
    - spare_g01_inv1 INVx4_ASAP7_75t_L + FIXED ( 15930 1620 ) FS ;
    - spare_g01_buf0 BUFx2_ASAP7_75t_L + FIXED ( 16254 1620 ) FS ;
    - spare_g01_buf1 BUFx4_ASAP7_75t_L + FIXED ( 16524 1620 ) FS ;
    - spare_g01_tie_high TIEHIx1_ASAP7_75t_L + FIXED ( 16902 1620 ) FS ;
    - spare_g02_flop0 SDFHx1_ASAP7_75t_L + FIXED ( 25056 2430 ) N ;
    - spare_g02_xor XOR2x1_ASAP7_75t_L + FIXED ( 26406 2430 ) N ;
    - spare_g02_mux AO22x1_ASAP7_75t_L + FIXED ( 27054 2430 ) N ;
    - spare_g02_aoi AOI21x1_ASAP7_75t_L + FIXED ( 27540 2430 ) N ;
    - spare_g02_oai OAI21x1_ASAP7_75t_L + FIXED ( 27972 2430 ) N ;
    - spare_g02_tie_low TIELOx1_ASAP7_75t_L + FIXED ( 28404 2430 ) N ;
    - spare_g02_flop1 SDFHx1_ASAP7_75t_L + FIXED ( 25056 2700 ) FS ;
    - spare_g02_nand0 NAND2x1_ASAP7_75t_L + FIXED ( 26406 2700 ) FS ;
    - spare_g02_nand1 NAND2x1_ASAP7_75t_L + FIXED ( 26730 2700 ) FS ;
    - spare_g02_nor0 NOR2x1_ASAP7_75t_L + FIXED ( 27054 2700 ) FS ;
    - spare_g02_nor1 NOR2x1_ASAP7_75t_L + FIXED ( 27378 2700 ) FS ;
    - spare_g02_inv0 INVx2_ASAP7_75t_L + FIXED ( 27702 2700 ) FS ;
    - spare_g02_inv1 INVx4_ASAP7_75t_L + FIXED ( 27918 2700 ) FS ;
    - spare_g02_buf0 BUFx2_ASAP7_75t_L + FIXED ( 28242 2700 ) FS ;
    - spare_g02_buf1 BUFx4_ASAP7_75t_L + FIXED ( 28512 2700 ) FS ;
    - spare_g02_tie_high TIEHIx1_ASAP7_75t_L + FIXED ( 28890 2700 ) FS ;
    - u_resend_n INVx1_ASAP7_75t_L + PLACED ( 8100 1890 ) N ;
    - u_decision_n INVx1_ASAP7_75t_L + PLACED ( 8424 1890 ) N ;
    - u_down AND2x2_ASAP7_75t_L + PLACED ( 8748 1890 ) N ;
    - u_held OAI21x1_ASAP7_75t_L + PLACED ( 9180 1890 ) N ;
    - u_busy INVx1_ASAP7_75t_L + PLACED ( 9720 1890 ) N ;
    - u_set_sink OA331x1_ASAP7_75t_L + PLACED ( 10044 2160 ) FS ;
    - u_out_sink INVx1_ASAP7_75t_L + PLACED ( 10800 2160 ) FS ;
    - u_stray INVx1_ASAP7_75t_L + PLACED ( 11124 2160 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 23 ;
    - spare_g00_tied_low ( spare_g00_flop0 D ) ( spare_g00_xor A ) ( spare_g00_xor B ) ( spare_g00_mux A1 ) ( spare_g00_mux A2 ) ( spare_g00_mux B1 ) ( spare_g00_mux B2 ) ( spare_g00_aoi A1 ) ( spare_g00_aoi A2 ) ( spare_g00_aoi B ) ( spare_g00_oai A1 ) ( spare_g00_oai A2 ) ( spare_g00_oai B ) ( spare_g00_flop1 D ) ( spare_g00_nand0 A ) ( spare_g00_nand0 B ) ( spare_g00_nand1 A ) ( spare_g00_nand1 B ) ( spare_g00_nor0 A ) ( spare_g00_nor0 B ) ( spare_g00_nor1 A ) ( spare_g00_nor1 B ) ( spare_g00_inv0 A ) ( spare_g00_inv1 A ) ( spare_g00_buf0 A ) ( spare_g00_buf1 A ) ( spare_g00_tie_low L ) + USE SIGNAL ;
    - clk ( PIN clk ) ( spare_g00_flop0 CLK ) ( spare_g00_flop1 CLK ) ( spare_g01_flop0 CLK ) ( spare_g01_flop1 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( spare_g00_flop0 SE ) ( spare_g00_flop1 SE ) ( spare_g01_flop0 SE ) ( spare_g01_flop1 SE ) ( spare_g02_flop0 SE ) ( spare_g02_flop1 SE ) + USE SIGNAL ;
    - spare_g01_tied_low ( spare_g01_flop0 D ) ( spare_g01_xor A ) ( spare_g01_xor B ) ( spare_g01_oai A1 ) ( spare_g01_oai A2 ) ( spare_g01_oai B ) ( spare_g01_flop1 D ) ( spare_g01_nand0 A ) ( spare_g01_nand0 B ) ( spare_g01_nand1 A ) ( spare_g01_nand1 B ) ( spare_g01_nor0 A ) ( spare_g01_nor0 B ) ( spare_g01_nor1 A ) ( spare_g01_nor1 B ) ( spare_g01_inv1 A ) ( spare_g01_buf1 A ) ( spare_g01_tie_low L ) + USE SIGNAL ;
    - n_held ( spare_g01_mux A1 ) ( spare_g01_mux B2 ) ( u_held Y ) + USE SIGNAL ;
    - core_reset_mask ( spare_g01_mux A2 ) ( spare_g01_inv0 Y ) + USE SIGNAL ;
    - n_busy ( spare_g01_mux B1 ) ( spare_g01_buf0 A ) ( u_busy Y ) + USE SIGNAL ;
    - n_resend_n ( spare_g01_aoi A1 ) ( u_resend_n Y ) + USE SIGNAL ;
    - n_decision_n ( spare_g01_aoi A2 ) ( u_decision_n Y ) + USE SIGNAL ;
    - n_down ( spare_g01_aoi B ) ( spare_g02_inv1 A ) ( u_down Y ) + USE SIGNAL ;
    - core_reset_mask_n ( spare_g01_inv0 A ) ( spare_g01_aoi Y ) + USE SIGNAL ;
    - spare_g02_tied_low ( spare_g02_flop0 D ) ( spare_g02_xor A ) ( spare_g02_xor B ) ( spare_g02_mux A1 ) ( spare_g02_mux A2 ) ( spare_g02_mux B1 ) ( spare_g02_mux B2 ) ( spare_g02_aoi A1 ) ( spare_g02_aoi A2 ) ( spare_g02_aoi B ) ( spare_g02_oai A1 ) ( spare_g02_oai A2 ) ( spare_g02_oai B ) ( spare_g02_flop1 D ) ( spare_g02_nand0 A ) ( spare_g02_nand0 B ) ( spare_g02_nand1 A ) ( spare_g02_nand1 B ) ( spare_g02_nor0 A ) ( spare_g02_nor0 B ) ( spare_g02_nor1 A ) ( spare_g02_nor1 B ) ( spare_g02_inv0 A ) ( spare_g02_buf0 A ) ( spare_g02_buf1 A ) ( spare_g02_tie_low L ) + USE SIGNAL ;
    - reg_clk ( PIN reg_clk ) ( spare_g02_flop0 CLK ) ( spare_g02_flop1 CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( spare_g00_flop0 SI ) + USE SIGNAL ;
    - scan_link_0 ( spare_g00_flop0 QN ) ( spare_g00_flop1 SI ) + USE SIGNAL ;
    - scan_link_1 ( spare_g00_flop1 QN ) ( spare_g01_flop0 SI ) + USE SIGNAL ;
    - scan_link_2 ( spare_g01_flop0 QN ) ( spare_g01_flop1 SI ) + USE SIGNAL ;
    - scan_link_3 ( spare_g01_flop1 QN ) ( spare_g02_flop0 SI ) + USE SIGNAL ;
    - scan_link_4 ( spare_g02_flop0 QN ) ( spare_g02_flop1 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( spare_g02_flop1 QN ) + USE SIGNAL ;
    - core_reset_set ( u_set_sink A1 ) ( u_set_sink B1 ) ( spare_g01_mux Y ) + USE SIGNAL ;
    - out ( u_out_sink A ) ( spare_g02_inv1 Y ) + USE SIGNAL ;
    - stray ( u_stray A ) ( spare_g01_nand1 Y ) + USE SIGNAL ;
END NETS
END DESIGN
