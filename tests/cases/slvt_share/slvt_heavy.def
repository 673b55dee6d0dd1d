VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bf_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
COMPONENTS 7 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - _001_ NAND2xp5_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
    - _002_ INVx2_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - _003_ BUFx4_ASAP7_75t_SL + PLACED ( 1620 0 ) N ;
    - _004_ NOR2xp33_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - _005_ INVx1_ASAP7_75t_L + PLACED ( 2700 0 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
END COMPONENTS
END DESIGN
