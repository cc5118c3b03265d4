# A placed partition that breaks each rule of the floorplan check
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bsc_chain ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1032 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_ram_west fakeram_256x64 + FIXED ( 2160 2160 ) N ;
    - u_ram_east fakeram_256x64 + FIXED ( 40000 2160 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 30000 50000 ) N ;
    - u_sync.sync_stage1_q DFFHQNx1_ASAP7_75t_L + PLACED ( 32000 50000 ) N ;
    - u_scan SDFHx1_ASAP7_75t_SL + PLACED ( 30000 52160 ) FS ;
    - u_buf BUFx2_ASAP7_75t_SL + PLACED ( 19500 10000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 30000 59808 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 31000 192 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -192 ) ( 12 192 )
        + FIXED ( 12000 59808 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 11000 59808 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 10000 59808 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -27840 -144 ) ( 27840 144 )
        + FIXED ( 30000 30000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 2160 30000 ) ( 57840 30000 ) ;
END SPECIALNETS
NETS 5 ;
    - clk ( PIN clk ) ( u_flop CLK ) ( u_scan CLK ) ( u_sync.sync_stage1_q CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_scan SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_scan QN ) + USE SIGNAL ;
    - q ( u_flop QN ) ( u_buf A ) ( u_scan D ) + USE SIGNAL ;
END NETS
END DESIGN
