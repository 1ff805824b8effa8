VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ladyfish_dnc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5000000 2150000 ) ;
ROW ROW_0 CoreSite 9600 7560 N DO 5000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 9600 1500660 N DO 8000 BY 1 STEP 480 0 ;
PINS 2 ;
    - vin_sof + NET vin_sof + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + PLACED ( 1000000 500 ) N ;
    - vin_sol + NET vin_sol + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + PLACED ( 500 1600000 ) N ;
END PINS
NETS 2 ;
    - vin_sof ( PIN vin_sof ) + USE SIGNAL ;
    - vin_sol ( PIN vin_sol ) + USE SIGNAL ;
END NETS
END DESIGN
