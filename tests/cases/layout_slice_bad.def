VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rack_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 122040 169884 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 168534 FS DO 2200 BY 1 STEP 54 0 ;
COMPONENTS 16 ;
    - u_lane_0 BUFx2_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - u_lane_1 BUFx2_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
    - u_lane_2 INVx1_ASAP7_75t_SL + PLACED ( 6480 1080 ) N ;
    - u_port_0 BUFx2_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 168534 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 10908 1080 ) N ;
    - FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 11016 1080 ) N ;
    - FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 11124 1080 ) N ;
    - FILLER_4 FILLER_ASAP7_75t_R + PLACED ( 11232 1080 ) N ;
    - FILLER_5 FILLER_ASAP7_75t_R + PLACED ( 11340 1080 ) N ;
    - FILLER_6 FILLER_ASAP7_75t_R + PLACED ( 11448 1080 ) N ;
    - FILLER_7 FILLER_ASAP7_75t_R + PLACED ( 11556 1080 ) N ;
    - DECAP_0 DECAPx10_ASAP7_75t_R + PLACED ( 11664 1080 ) N ;
    - DECAP_1 DECAPx10_ASAP7_75t_R + PLACED ( 12420 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 28476 ) N ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) ( u_port_0 A ) + USE CLOCK ;
END NETS
END DESIGN
