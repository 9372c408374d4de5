VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rack_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 405504 559296 ) ;
COMPONENTS 4 ;
    - u_clocking.u_pll rack_pll + FIXED ( 182604 518208 ) N ;
    - TAP_ring TAPCELL_ASAP7_75t_R + FIXED ( 180000 515000 ) N ;
    - u_spine_buffer BUFx2_ASAP7_75t_R + PLACED ( 150000 500000 ) N ;
    - u_lock_gate BUFx2_ASAP7_75t_R + PLACED ( 216000 505000 ) N ;
END COMPONENTS
PINS 3 ;
    - ref_clk + NET ref_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 202620 559146 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -272 -1000 ) ( 272 1000 )
        + FIXED ( 20000 20000 ) N ;
    - VSSPLL + NET VSSPLL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M7 ( -272 -1000 ) ( 272 1000 )
        + FIXED ( 214604 507208 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) ( u_clocking.u_pll VDDPLL ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 20000 19000 ) ( 20000 500000 ) ;
    - VSSPLL ( PIN VSSPLL ) ( * VSSPLL ) + USE GROUND
      + ROUTED M7 544 + SHAPE STRIPE ( 214604 506208 ) ( 214604 519208 ) ;
END SPECIALNETS
NETS 3 ;
    - ref_clk ( PIN ref_clk ) ( u_clocking.u_pll REF ) + USE CLOCK
      + ROUTED M5 ( 202620 548176 ) ( * 559284 ) ;
    - pll_clk ( u_clocking.u_pll CLK ) ( u_lock_gate A ) + USE CLOCK
      + ROUTED M5 ( 202620 518220 ) ( * 512464 )
      NEW M6 ( 202620 512464 ) ( 205136 * )
      NEW M7 ( 205136 512464 ) ( * 505360 ) ;
    - spine_bus ( u_spine_buffer Y ) ( PIN ref_clk ) + USE SIGNAL
      + ROUTED M6 ( 150000 530000 ) ( 260000 * ) ;
END NETS
END DESIGN
