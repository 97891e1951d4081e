VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8640 2160 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 120 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - first_flop DFFHQNx1_ASAP7_75t_SL + PLACED ( 1620 1080 ) N ;
    - second_flop DFFHQNx1_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
    - inverter INVx1_ASAP7_75t_R + PLACED ( 3240 1350 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 1260 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( first_flop CLK ) ( second_flop CLK ) + USE CLOCK ;
    - first_q ( first_flop QN ) ( inverter A ) ;
    - second_d ( inverter Y ) ( second_flop D ) ( first_flop D ) ;
END NETS
END DESIGN
