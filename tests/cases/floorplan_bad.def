# ----------------------------------------------------------------------------
# floorplan_bad.def
# Placed design that breaks the floorplan targets
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l2tlb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 1350 1350 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1350 1620 FS DO 100 BY 1 STEP 54 0 ;
TRACKS Y 16 DO 1562 STEP 64 LAYER M6 ;
TRACKS X 16 DO 1562 STEP 64 LAYER M7 ;
COMPONENTS 3 ;
    - u_bank0.u_way0.u_ram.u_macro fakeram_256x128 + FIXED ( 5000 10000 ) FS ;
    - u_bank0.u_way1.u_ram.u_macro fakeram_256x128 + FIXED ( 30000 1350 ) S ;
    - u_port_register SDFHx1_ASAP7_75t_L + PLACED ( 1350 1350 ) N ;
END COMPONENTS
PINS 3 ;
    - ilk_req_valid + NET ilk_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 50000 0 ) N ;
    - ptw_req_valid + NET ptw_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M7 ( -16 0 ) ( 16 64 ) + PLACED ( 50000 99936 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 3 ;
    - ilk_req_valid ( PIN ilk_req_valid ) ( u_port_register D ) ;
    - ptw_req_valid ( PIN ptw_req_valid ) ( u_port_register QN ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
END NETS
END DESIGN
