# ============================================================================
# handoff_bad.lef : abstract of the hand-off check's bad case
# ============================================================================
# The pin q_valid is missing, which the hand-off check must reject.

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO handoff_bad
  CLASS BLOCK ;
  FOREIGN handoff_bad 0 0 ;
  SIZE 40 BY 20 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal3 ;
        RECT 0 4.00 1.00 4.20 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 8.00 1.00 8.20 ;
    END
  END rst_n
  PIN d[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 4.00 0 4.20 1.00 ;
    END
  END d[0]
  PIN d[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 8.00 0 8.20 1.00 ;
    END
  END d[1]
  PIN q[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 18.79 14.00 19.79 14.20 ;
    END
  END q[0]
  PIN q[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 18.79 16.00 19.79 16.20 ;
    END
  END q[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 2.00 1.00 4.20 18.00 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 10.00 1.00 12.20 18.00 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT 0 0 19.79 20 ;
      RECT 19.79 0 40 9.79 ;
    LAYER Metal2 ;
      RECT 0 0 19.79 20 ;
      RECT 19.79 0 40 9.79 ;
    LAYER Metal3 ;
      RECT 0 0 19.79 20 ;
      RECT 19.79 0 40 9.79 ;
    LAYER Metal4 ;
      RECT 0 0 19.79 20 ;
      RECT 19.79 0 40 9.79 ;
    LAYER Metal5 ;
      RECT 0 0 19.79 20 ;
      RECT 19.79 0 40 9.79 ;
  END
END handoff_bad

END LIBRARY
