VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN port_net_clock ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 10800 ) ;
COMPONENTS 4 ;
    - near_buffer BUFx2_ASAP7_75t_R + PLACED ( 4320 5400 ) N ;
    - far_buffer BUFx2_ASAP7_75t_R + PLACED ( 4320 6480 ) N ;
    - out_buffer BUFx2_ASAP7_75t_R + PLACED ( 70200 8640 ) N ;
    - clock_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 2160 ) N ;
END COMPONENTS
PINS 4 ;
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
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 2160 ) N ;
END PINS
NETS 4 ;
    - near_in ( PIN near_in ) ( near_buffer A ) + USE SIGNAL ;
    - far_in ( PIN far_in ) ( far_buffer A ) + USE SIGNAL ;
    - near_out ( PIN near_out ) ( out_buffer Y ) + USE SIGNAL ;
    - clk ( PIN clk ) ( clock_flop CLK ) + USE CLOCK ;
END NETS
END DESIGN
