VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wpq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 249264 298080 ) ;
PINS 3 ;
    - hw_valid + NET hw_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 249252 150012 ) N ;
    - dw_valid + NET dw_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 249252 150108 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 124620 12 ) N ;
END PINS
NETS 3 ;
    - hw_valid ( PIN hw_valid ) + USE SIGNAL ;
    - dw_valid ( PIN dw_valid ) + USE SIGNAL ;
    - clk ( PIN clk ) + USE CLOCK ;
END NETS
END DESIGN
