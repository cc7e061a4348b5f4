# expect: holds no macro
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rfe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2710560 1810620 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 5627 BY 1 STEP 480 0 ;
COMPONENTS 0 ;
END COMPONENTS
PINS 2 ;
    - rc_valid + NET rc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 572040 ) N ;
    - cd_valid + NET cd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2173440 1810260 ) N ;
END PINS
NETS 2 ;
    - rc_valid ( PIN rc_valid ) ;
    - cd_valid ( PIN cd_valid ) ;
END NETS
END DESIGN
