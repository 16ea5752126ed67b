VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cbp_packer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 662 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 37530 FS DO 662 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_context fakeram7_64x28 + FIXED ( 2160 10000 ) N ;
    - chain_first SDFHx1_ASAP7_75t_L + PLACED ( 20000 2160 ) N ;
    - chain_second SDFHx1_ASAP7_75t_L + PLACED ( 22000 2160 ) N ;
    - plain_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 24000 2160 ) N ;
    - clock_gate ICGx1_ASAP7_75t_L + PLACED ( 26000 2160 ) N ;
    - tie_low TIELOx1_ASAP7_75t_L + PLACED ( 28000 2160 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10000 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 14000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 16000 42 ) N ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 18000 39958 ) N ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 20000 ) N ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( chain_first CLK ) ( chain_second CLK ) ( plain_flop CLK ) ( clock_gate CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( chain_first SE ) ( chain_second SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_first SI ) + USE SIGNAL ;
    - chain_link ( chain_first QN ) ( chain_second SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain_second QN ) + USE SIGNAL ;
    - tie_net ( tie_low L ) ( clock_gate SE ) + USE SIGNAL ;
    - m_axis_tvalid ( PIN m_axis_tvalid ) ( plain_flop QN ) + USE SIGNAL ;
    - s_axis_tvalid ( PIN s_axis_tvalid ) ( plain_flop D ) + USE SIGNAL ;
END NETS
END DESIGN
