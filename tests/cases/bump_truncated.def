VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rack_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 405504 559296 ) ;
COMPONENTS 1 ;
    - u_clocking.u_pll rack_pll + FIXED ( 182604 518208 ) N ;
END COMPONENTS
PINS 2 ;
    - VDDPLL + NET VDDPLL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -272 -1000 ) ( 272 1000 )
        + FIXED ( 190604 507208 ) N ;
    - VSSPLL + NET VSSPLL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M7 ( -272 -1000 ) ( 272 1000 )
        + FIXED ( 214604 507208 ) N ;
END PINS
SPECIALNETS 4 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 401744 28744 ) ( 401744 556072 )
      NEW M7 544 + SHAPE STRIPE ( 1808 28744 ) ( 1808 556072 )
      NEW M7 544 + SHAPE STRIPE ( 399880 1071 ) ( 399880 558099 )
      NEW M7 544 + SHAPE STRIPE ( 394760 1071 ) ( 394760 558099 )
      NEW M7 544 + SHAPE STRIPE ( 384520 1071 ) ( 3845