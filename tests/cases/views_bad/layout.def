VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -2000 -20000 ) ( 2000 20000 )
        + FIXED ( 30000 25000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -2000 -20000 ) ( 2000 20000 )
        + FIXED ( 70000 25000 ) N ;
    - a_in + NET a_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 720 )
        + PLACED ( 20000 49280 ) S ;
    - b_out\[0\] + NET b_out\[0\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 720 )
        + PLACED ( 20000 0 ) N ;
END PINS
END DESIGN
