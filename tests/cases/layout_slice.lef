# Slice abstract for the layout check's bad cases: the real outline, a few pins on the west edge
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rack_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 169.884 BY 122.04 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 28.464 0.084 28.488 ;
    END
  END clk
  PIN ack_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0 28.992 0.07 29.024 ;
    END
  END ack_valid
  PIN loss_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 12.336 0.084 12.36 ;
    END
  END loss_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 10.0 0 10.288 122.04 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 15.0 0 15.288 122.04 ;
    END
  END VSS
END rack_slice

END LIBRARY
