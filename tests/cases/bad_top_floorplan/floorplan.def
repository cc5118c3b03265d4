VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bsc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 728000 200070 ) ;
ROW ROW_0 asap7sc7p5t 540 164700 FS DO 13461 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 88000 100000 N DO 100 BY 1 STEP 54 0 ;
TRACKS X 16 DO 11371 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 3126 STEP 64 LAYER M6 ;
TRACKS X 12 DO 15161 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 4168 STEP 48 LAYER M4 ;
COMPONENTS 10 ;
    - u_chain0 bsc_chain + FIXED ( 5040 1000 ) N ;
    - u_chain1 bsc_chain + FIXED ( 96000 1000 ) FN ;
    - u_chain2 bsc_chain + FIXED ( 186960 1000 ) S ;
    - u_chain3 bsc_chain + FIXED ( 277920 1000 ) FN ;
    - u_chain4 bsc_chain + FIXED ( 370880 1000 ) N ;
    - u_chain5 bsc_chain + FIXED ( 459840 1000 ) FN ;
    - u_chain6 bsc_chain + FIXED ( 550800 1000 ) N ;
    - u_chain7 bsc_chain + PLACED ( 641760 1000 ) FN ;
    - stray_buffer BUFx2_ASAP7_75t_L + PLACED ( 90000 100000 ) N ;
    - spine_buffer BUFx2_ASAP7_75t_L + PLACED ( 300000 170100 ) N ;
END COMPONENTS
PINS 4 ;
    - fft_data[0] + NET fft_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -300 ) ( 12 300 )
        + FIXED ( 300012 199770 ) N ;
    - fft_data[24] + NET fft_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -300 ) ( 12 300 )
        + FIXED ( 2004 199770 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + FIXED ( 727700 100020 ) N ;
    - debug_out + NET debug_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -300 ) ( 12 300 )
        + FIXED ( 400000 199770 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 20000 0 ) ( 20000 200070 )
      NEW M9 1600 + SHAPE STRIPE ( 30000 0 ) ( 30000 200070 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M7 544 + SHAPE STRIPE ( 25400 0 ) ( 25400 200070 )
      NEW M8 1600 + SHAPE STRIPE ( 0 50000 ) ( 728000 50000 ) ;
END SPECIALNETS
NETS 1 ;
    - fft_data[0] ( PIN fft_data[0] ) ( spine_buffer A )
      + ROUTED M8 ( 300012 199770 ) ( 300012 170200 ) ;
END NETS
END DESIGN
