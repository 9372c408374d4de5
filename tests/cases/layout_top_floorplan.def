VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rack_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 560000 560000 ) ;
COMPONENTS 11 ;
    - u_clocking.u_pll rack_pll + FIXED ( 182604 518208 ) N ;
    - u_slice_0 rack_slice + FIXED ( 5184 30144 ) FN ;
    - u_slice_1 rack_slice + FIXED ( 230400 30144 ) N ;
    - u_slice_2 rack_slice + FIXED ( 5184 164160 ) FN ;
    - u_slice_3 rack_slice + FIXED ( 230400 164160 ) N ;
    - u_slice_4 rack_slice + FIXED ( 5184 298176 ) N ;
    - u_slice_5 rack_slice + FIXED ( 230400 298176 ) N ;
    - u_slice_6 rack_slice + FIXED ( 5184 434112 ) FN ;
    - u_slice_7 rack_slice + FIXED ( 230400 434112 ) N ;
    - u_intake BUFx2_ASAP7_75t_R + PLACED ( 200000 10000 ) N ;
    - u_merge INVx1_ASAP7_75t_R + PLACED ( 201000 10000 ) N ;
END COMPONENTS
PINS 3 ;
    - ref_clk + NET ref_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 202620 150 ) N ;
    - ack_valid + NET ack_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 190000 150 ) N ;
    - loss_valid + NET loss_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 559850 20000 ) N ;
END PINS
NETS 3 ;
    - ref_clk ( PIN ref_clk ) ( u_clocking.u_pll REF ) + USE CLOCK ;
    - ack_valid ( PIN ack_valid ) ( u_intake A ) + USE SIGNAL ;
    - loss_valid ( PIN loss_valid ) ( u_merge Y ) + USE SIGNAL ;
END NETS
END DESIGN
