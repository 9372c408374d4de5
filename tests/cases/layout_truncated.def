VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rack_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 169884 122040 ) ;
COMPONENTS 1 ;
    - u_port_0 BUFx2_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
END COMPONENTS
NETS 1 ;
    - clk ( PIN clk ) ( u_port_0 A ) + USE CLOCK
      + ROUTED M4 ( 42 28476 ) ( 8640 * )
