VERSION 5.8 ;
DESIGN vt_share_bad ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 5 ;
    - u0 NAND2xp5_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u1 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u2 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u3 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - tap0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
