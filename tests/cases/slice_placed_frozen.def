# Placed slice in the frozen core, the good layout beside a floorplan case
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rack_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 169884 122040 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3106 BY 444 STEP 54 270 ;
COMPONENTS 3 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - u_port_0 BUFx2_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_port_1 BUFx2_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
END COMPONENTS
END DESIGN
