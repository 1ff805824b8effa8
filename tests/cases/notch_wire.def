# ============================================================================
# notch_wire.def : routed layout that breaks the notch keep-out
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ladyfish_dnc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5000000 2740480 ) ;
ROW ROW_0 CoreSite 9600 7560 N DO 5000 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - notch_fill sg13g2_fill_2 + PLACED ( 3000000 2000000 ) N ;
    - west_buffer sg13g2_buf_1 + PLACED ( 2400000 1500000 ) N ;
END COMPONENTS
PINS 2 ;
    - vin_valid + NET vin_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + PLACED ( 4000000 2000000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 0 ) ( 1100 1361660 )
        + FIXED ( 2632500 7340 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 2518000 7340 ) ( * 1369400 )
      NEW Metal5 2200 + SHAPE STRIPE ( 100000 2000000 ) ( 3000000 * ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 2555800 7340 ) ( * 1368600 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 2593600 7340 ) ( * 1300000 ) ;
END SPECIALNETS
NETS 2 ;
    - vin_valid ( PIN vin_valid ) ( west_buffer A ) + USE SIGNAL ;
    - west_net ( west_buffer X ) + USE SIGNAL
      + ROUTED Metal2 ( 2401000 1500000 ) ( 2700000 * ) ;
END NETS
END DESIGN
