VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bsc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 728000 200070 ) ;
COMPONENTS 18 ;
    - u_chain0 bsc_chain + FIXED ( 5040 1000 ) FN ;
    - u_chain1 bsc_chain + FIXED ( 96000 1000 ) N ;
    - u_chain2 bsc_chain + FIXED ( 186960 1000 ) FN ;
    - u_chain3 bsc_chain + FIXED ( 277920 1000 ) N ;
    - u_chain4 bsc_chain + FIXED ( 368880 1000 ) FN ;
    - u_chain5 bsc_chain + FIXED ( 459840 1000 ) N ;
    - u_chain6 bsc_chain + FIXED ( 550800 1000 ) FN ;
    - u_chain7 bsc_chain + FIXED ( 641760 1000 ) N ;
    - core_gate ICGx1_ASAP7_75t_L + PLACED ( 10000 170100 ) N ;
    - core_a_q SDFHx1_ASAP7_75t_L + PLACED ( 12000 170100 ) N ;
    - core_b_q SDFHx1_ASAP7_75t_L + PLACED ( 14000 170100 ) N ;
    - host_a_q SDFHx1_ASAP7_75t_L + PLACED ( 16000 170100 ) N ;
    - core_c_q SDFHx1_ASAP7_75t_L + PLACED ( 18000 170100 ) N ;
    - core_d_q SDFHx1_ASAP7_75t_L + PLACED ( 20000 170100 ) N ;
    - host_sync.sync_stage1_q SDFHx1_ASAP7_75t_L + PLACED ( 22000 170100 ) N ;
    - host_b_q SDFHx1_ASAP7_75t_L + PLACED ( 24000 170100 ) N ;
    - core_plain_q DFFHQNx1_ASAP7_75t_L + PLACED ( 26000 170100 ) N ;
    - link_buffer BUFx2_ASAP7_75t_L + PLACED ( 28000 170100 ) N ;
END COMPONENTS
PINS 18 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[32] + NET scan_in[32] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[33] + NET scan_in[33] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[34] + NET scan_in[34] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[32] + NET scan_out[32] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[33] + NET scan_out[33] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[34] + NET scan_out[34] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 22 ;
    - clk ( PIN clk ) ( core_gate CLK ) ( core_b_q CLK ) ( core_c_q CLK ) ( core_d_q CLK )
      ( core_plain_q CLK ) ( u_chain0 clk ) + USE SIGNAL ;
    - gated_clk ( core_gate GCLK ) ( core_a_q CLK ) + USE SIGNAL ;
    - reg_clk ( PIN reg_clk ) ( host_a_q CLK ) ( host_sync.sync_stage1_q CLK ) ( host_b_q CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( core_gate SE ) ( core_a_q SE ) ( core_b_q SE ) ( host_a_q SE )
      ( core_c_q SE ) ( host_sync.sync_stage1_q SE ) ( host_b_q SE ) + USE SIGNAL ;
    - scan_mode ( PIN scan_mode ) ( core_d_q SE ) + USE SIGNAL ;
    - scan_in[32] ( PIN scan_in[32] ) ( core_a_q SI ) + USE SIGNAL ;
    - link_a ( core_a_q QN ) ( link_buffer A ) + USE SIGNAL ;
    - link_a_buffered ( link_buffer Y ) ( core_b_q SI ) + USE SIGNAL ;
    - link_b ( core_b_q QN ) ( host_a_q SI ) + USE SIGNAL ;
    - link_c ( host_a_q QN ) ( PIN scan_out[32] ) + USE SIGNAL ;
    - scan_in[33] ( PIN scan_in[33] ) ( core_d_q SI ) + USE SIGNAL ;
    - link_d ( core_d_q QN ) + USE SIGNAL ;
    - scan_in[34] ( PIN scan_in[34] ) ( host_b_q SI ) + USE SIGNAL ;
    - link_e ( host_b_q QN ) ( host_sync.sync_stage1_q SI ) + USE SIGNAL ;
    - link_f ( host_sync.sync_stage1_q QN ) ( PIN scan_out[34] ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_chain0 scan_in[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_chain0 scan_in[2] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_chain0 scan_in[1] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_chain0 scan_in[3] ) + USE SIGNAL ;
    - scan_out[0] ( u_chain0 scan_out[0] ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_out[1] ( u_chain0 scan_out[1] ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_out[2] ( u_chain0 scan_out[3] ) ( PIN scan_out[2] ) + USE SIGNAL ;
END NETS
END DESIGN
