VERSION 5.8 ;
DESIGN hold_buffers_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 4 ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - r0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - u0 INVx1_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 1080 ) N ;
END COMPONENTS
END DESIGN
