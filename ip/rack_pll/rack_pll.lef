# rack_pll abstract: 40 x 30 um, clock, lock, enable and supplies on the south edge, reference on the north edge
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rack_pll
  CLASS BLOCK ;
  FOREIGN rack_pll 0 0 ;
  ORIGIN 0 0 ;
  SIZE 40.000 BY 30.000 ;
  SYMMETRY X Y ;

  PIN REF
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 20.004 29.760 20.028 30.000 ;
    END
  END REF

  PIN EN
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 17.988 0.000 18.012 0.240 ;
    END
  END EN

  PIN CLK
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 20.004 0.000 20.028 0.240 ;
    END
  END CLK

  PIN LOCK
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 21.972 0.000 21.996 0.240 ;
    END
  END LOCK

  # Each supply pin spans 6 um, as wide as the straps that run from it to its
  # bump, so that the 4 mA drops little on the way. It is eight fingers of
  # 0.608 um at about 0.77 um pitch, because ASAP7 allows no M7 shape wider
  # than 0.64 um, nor a width that is an even multiple of 32 nm; the straps
  # continue each finger.
  PIN VDDPLL
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 5.000 0.000 5.608 1.000 ;
        RECT 5.770 0.000 6.378 1.000 ;
        RECT 6.541 0.000 7.149 1.000 ;
        RECT 7.311 0.000 7.919 1.000 ;
        RECT 8.081 0.000 8.689 1.000 ;
        RECT 8.851 0.000 9.459 1.000 ;
        RECT 9.622 0.000 10.230 1.000 ;
        RECT 10.392 0.000 11.000 1.000 ;
    END
  END VDDPLL

  PIN VSSPLL
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 29.000 0.000 29.608 1.000 ;
        RECT 29.770 0.000 30.378 1.000 ;
        RECT 30.541 0.000 31.149 1.000 ;
        RECT 31.311 0.000 31.919 1.000 ;
        RECT 32.081 0.000 32.689 1.000 ;
        RECT 32.851 0.000 33.459 1.000 ;
        RECT 33.622 0.000 34.230 1.000 ;
        RECT 34.392 0.000 35.000 1.000 ;
    END
  END VSSPLL

  # Every routing layer up to M7 is blocked over the body. M5 and M7 leave
  # 0.1 um of clearance around each pin so that a wire can reach it from the
  # nearest edge.
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 17.888 0.340 ;
      RECT 18.112 0.000 19.904 0.340 ;
      RECT 20.128 0.000 21.872 0.340 ;
      RECT 22.096 0.000 40.000 0.340 ;
      RECT 0.000 0.340 40.000 29.660 ;
      RECT 0.000 29.660 19.904 30.000 ;
      RECT 20.128 29.660 40.000 30.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 4.900 1.100 ;
      RECT 11.100 0.000 28.900 1.100 ;
      RECT 35.100 0.000 40.000 1.100 ;
      RECT 0.000 1.100 40.000 30.000 ;
  END
END rack_pll

END LIBRARY
