VERSION 5.8 ;
DESIGN essence_bf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
COMPONENTS 4 ;
    - _001_ NAND2xp5_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - _002_ INVx2_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
END COMPONENTS
END DESIGN
