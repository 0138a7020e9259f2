# ============================================================================
# check_floorplan_bad.def
# Slice floorplan that breaks every placement rule
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fhc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 107136 170100 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1944 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 10260 N DO 1944 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 168750 FS DO 1944 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_tag_sram0.u_macro fakeram_256x64 + FIXED ( 1080 1080 ) FS ;
    - chain_first SDFHx1_ASAP7_75t_R + PLACED ( 18000 10260 ) N ;
    - chain_last SDFHx1_ASAP7_75t_R + PLACED ( 90000 10260 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 53568 170058 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 53568 42 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 93420 170058 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 93516 170058 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M6 ( -52488 -144 ) ( 52488 144 ) + FIXED ( 53568 84000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 84000 ) ( 106056 84000 ) ;
END SPECIALNETS
NETS 5 ;
    - clk ( PIN clk ) ( chain_first CLK ) ;
    - ring_clk ( PIN ring_clk ) ( chain_last CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_first SI ) ;
    - link ( chain_first QN ) ( chain_last SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain_last QN ) ;
END NETS
END DESIGN
