VERSION 5.8 ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - fast_0 NAND2xp33_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - fast_1 INVx1_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - slow_0 INVx1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
END COMPONENTS
END DESIGN
