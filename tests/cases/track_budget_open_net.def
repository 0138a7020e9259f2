# ============================================================================
# track_budget_open_net.def
# Top floorplan with a net cut short
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fhc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 330 BY 1 STEP 54 0 ;
TRACKS Y 16 DO 156 STEP 64 LAYER M6 ;
TRACKS Y 12 DO 208 STEP 48 LAYER M4 ;
TRACKS Y 45 DO 37 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 37 STEP 270 LAYER M2 ;
COMPONENTS 3 ;
    - u_dispatch.launch_valid_q INVx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_slice0 fhc_slice + FIXED ( 1080 1080 ) N ;
    - u_fill_router.command_q INVx1_ASAP7_75t_R + PLACED ( 15120 1350 ) FS ;
END COMPONENTS
PINS 1 ;
    - fill_valid + NET fill_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 10008 10000 ) S ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 18900 1350 ) ;
END SPECIALNETS
NETS 2 ;
    - fill_valid ( PIN fill_valid ) ( u_dispatch.launch_valid_q A ) + USE SIGNAL ;
    - launch ( u_dispatch.launch_valid_q Y ) ( u_fill_router.command_q A ) + USE SIGNAL
END NETS
END DESIGN
