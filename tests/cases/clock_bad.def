# ----------------------------------------------------------------------------
# clock_bad.def
# Placed clock network with skew and a short insertion delay
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1350 1350 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1350 1620 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - direct_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 2000 1350 ) N ;
    - late_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 15000 1350 ) N ;
    - axi_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 2000 1620 ) FS ;
    - delay_0 BUFx2_ASAP7_75t_SL + PLACED ( 4000 1350 ) N ;
    - delay_1 BUFx2_ASAP7_75t_SL + PLACED ( 5200 1350 ) N ;
    - delay_2 BUFx2_ASAP7_75t_SL + PLACED ( 6400 1350 ) N ;
    - delay_3 BUFx2_ASAP7_75t_SL + PLACED ( 7600 1350 ) N ;
    - delay_4 BUFx2_ASAP7_75t_SL + PLACED ( 8800 1350 ) N ;
    - delay_5 BUFx2_ASAP7_75t_SL + PLACED ( 10000 1350 ) N ;
    - delay_6 BUFx2_ASAP7_75t_SL + PLACED ( 11200 1350 ) N ;
    - delay_7 BUFx2_ASAP7_75t_SL + PLACED ( 12400 1350 ) N ;
END COMPONENTS
PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 1500 ) N ;
    - clk_axi + NET clk_axi + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 3000 ) N ;
END PINS
NETS 10 ;
    - clk_core ( PIN clk_core ) ( direct_flop CLK ) ( delay_0 A ) + USE CLOCK ;
    - delay_net_0 ( delay_0 Y ) ( delay_1 A ) + USE CLOCK ;
    - delay_net_1 ( delay_1 Y ) ( delay_2 A ) + USE CLOCK ;
    - delay_net_2 ( delay_2 Y ) ( delay_3 A ) + USE CLOCK ;
    - delay_net_3 ( delay_3 Y ) ( delay_4 A ) + USE CLOCK ;
    - delay_net_4 ( delay_4 Y ) ( delay_5 A ) + USE CLOCK ;
    - delay_net_5 ( delay_5 Y ) ( delay_6 A ) + USE CLOCK ;
    - delay_net_6 ( delay_6 Y ) ( delay_7 A ) + USE CLOCK ;
    - delay_net_7 ( delay_7 Y ) ( late_flop CLK ) + USE CLOCK ;
    - clk_axi ( PIN clk_axi ) ( axi_flop CLK ) + USE CLOCK ;
END NETS
END DESIGN
