# ----------------------------------------------------------------------------
# rules_bad.def
# Routed design that breaks the layout rules
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rules_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1350 1350 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1350 1620 FS DO 300 BY 1 STEP 54 0 ;
TRACKS X 12 DO 416 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 156 STEP 64 LAYER M6 ;
TRACKS X 16 DO 312 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 156 STEP 64 LAYER M7 ;
COMPONENTS 4 ;
    - clock_root BUFx4_ASAP7_75t_SL + PLACED ( 2000 1350 ) N ;
    - clock_leaf BUFx4_ASAP7_75t_SL + PLACED ( 8000 1350 ) N ;
    - port_flop SDFHx1_ASAP7_75t_L + PLACED ( 12000 1350 ) N ;
    - next_gate AND2x2_ASAP7_75t_L + PLACED ( 13350 1350 ) N ;
END COMPONENTS
PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 1500 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 5000 ) N ;
END PINS
NETS 4 ;
    - clk_core ( PIN clk_core ) ( clock_root A ) + USE CLOCK ;
    - clock_trunk ( clock_root Y ) ( clock_leaf A ) + USE CLOCK
      + ROUTED M2 ( 2200 1485 ) ( 8100 * ) ;
    - clock_leaf_net ( clock_leaf Y ) ( port_flop CLK ) + USE CLOCK
      + ROUTED M6 ( 8200 528 ) ( 12100 * ) ;
    - data_in ( PIN data_in ) ( port_flop D )
      + ROUTED M6 ( 500 464 ) ( 11500 * )
      NEW M7 ( 208 3000 ) ( * 6000 ) ;
END NETS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1350 1350 ) ( 17550 1350 )
      NEW M5 0 + SHAPE STRIPE ( 15500 4176 ) VIA56
      NEW M6 54 + SHAPE DRCFILL ( 15473 4176 ) ( 15527 4176 )
      NEW M6 54 + SHAPE DRCFILL ( 15000 208 ) ( 16000 208 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M7 32 + SHAPE STRIPE ( 208 6000 ) ( 208 9000 )
      NEW M3 36 + SHAPE STRIPE ( 17000 3000 ) ( 17000 8000 ) ;
END SPECIALNETS
END DESIGN
