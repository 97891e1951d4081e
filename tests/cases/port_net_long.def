VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN port_net_long ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 10800 ) ;
COMPONENTS 3 ;
    - near_buffer BUFx2_ASAP7_75t_R + PLACED ( 4320 5400 ) N ;
    - far_buffer BUFx2_ASAP7_75t_R + PLACED ( 60480 5400 ) N ;
    - out_buffer BUFx2_ASAP7_75t_R + PLACED ( 70200 8640 ) N ;
END COMPONENTS
PINS 3 ;
    - near_in + NET near_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 5400 ) N ;
    - far_in + NET far_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 6480 ) N ;
    - near_out + NET near_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 72000 10800 ) N ;
END PINS
NETS 3 ;
    - near_in ( PIN near_in ) ( near_buffer A ) + USE SIGNAL ;
    - far_in ( PIN far_in ) ( far_buffer A ) + USE SIGNAL ;
    - near_out ( PIN near_out ) ( out_buffer Y ) + USE SIGNAL ;
END NETS
END DESIGN
