VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wpq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 249264 298080 ) ;
COMPONENTS 5 ;
    - _052137_ INVx1_ASAP7_75t_R + PLACED ( 120312 150120 ) N ;
    - input1 BUFx2_ASAP7_75t_L + PLACED ( 1080 150120 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 2160 150120 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - patch_buffer BUFx2_ASAP7_75t_R + PLACED ( 60480 150120 ) N ;
END COMPONENTS
PINS 2 ;
    - hw_valid + NET hw_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 150012 ) N ;
    - hw_ready + NET hw_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 150108 ) N ;
END PINS
NETS 4 ;
    - hw_valid ( PIN hw_valid ) ( hold1 A ) + USE SIGNAL ;
    - net1 ( hold1 Y ) ( input1 A ) + USE SIGNAL ;
    - net2 ( input1 Y ) ( _052137_ A ) ( patch_buffer A ) + USE SIGNAL ;
    - hw_ready ( PIN hw_ready ) ( patch_buffer Y ) + USE SIGNAL ;
END NETS
END DESIGN
