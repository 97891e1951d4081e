VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rules_violations ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 200 BY 1 STEP 54 0 ;
TRACKS X 16 DO 203 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 51 STEP 64 LAYER M7 ;
TRACKS X 60 DO 270 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 51 STEP 64 LAYER M6 ;
TRACKS X 12 DO 270 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 68 STEP 48 LAYER M5 ;
TRACKS X 45 DO 360 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 68 STEP 48 LAYER M4 ;
COMPONENTS 6 ;
    - scan_flop SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - abutting_gate NAND2xp33_ASAP7_75t_R + PLACED ( 3510 1080 ) N ;
    - clock_root BUFx4_ASAP7_75t_R + PLACED ( 1620 1620 ) N ;
    - clock_branch BUFx4_ASAP7_75t_R + PLACED ( 8100 1620 ) N ;
    - leaf_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 9180 1620 ) N ;
    - tap TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 1692 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( clock_root A ) + USE CLOCK
      + ROUTED M4 ( 0 1692 ) ( 1700 * ) ;
    - clock_trunk ( clock_root Y ) ( clock_branch A ) + USE CLOCK
      + ROUTED M4 ( 1900 1692 ) ( 8200 * ) ;
    - clock_leaf ( clock_branch Y ) ( leaf_flop CLK ) ( scan_flop CLK ) + USE CLOCK ;
    - blocked_track_wire ( abutting_gate Y ) ( scan_flop D )
      + ROUTED M7 ( 3088 1100 ) ( * 1300 ) ;
END NETS
END DESIGN
