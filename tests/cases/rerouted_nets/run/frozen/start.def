VERSION 5.8 ;
DESIGN essence_bf ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 7 ;
    - _00001_ NAND2x1_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
    - _00002_ INVx1_ASAP7_75t_R + PLACED ( 540 1080 ) N ;
    - _00003_ NAND2x1_ASAP7_75t_R + PLACED ( 1620 1080 ) N ;
    - u_register_port.mask$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - spare_01_tiehi_0 TIEHIx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - spare_01_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - spare_01_inv_0 INVx2_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
END COMPONENTS
NETS 5 ;
    - quiet ( _00001_ Y ) ( _00002_ A ) + USE SIGNAL
      + ROUTED M2 ( 100 1200 ) ( 700 * ) ;
    - moved ( _00002_ Y ) ( u_register_port.mask$_DFFE_PP_ D ) + USE SIGNAL
      + ROUTED M2 ( 700 1300 ) ( 1200 * ) ;
    - detoured ( u_register_port.mask$_DFFE_PP_ QN ) ( _00001_ A ) + USE SIGNAL
      + ROUTED M3 ( 1200 1100 ) ( * 1500 )
      NEW M2 ( 100 1500 ) ( 1200 * ) ;
    - tapped ( _00003_ Y ) ( _00001_ B ) + USE SIGNAL
      + ROUTED M2 ( 100 1400 ) ( 300 * ) ;
    - spare_01_tiehi ( spare_01_tiehi_0 H ) ( spare_01_nor2_0 A ) ( spare_01_nor2_0 B ) ( spare_01_inv_0 A ) + USE SIGNAL
      + ROUTED M2 ( 2200 1200 ) ( 3300 * ) ;
END NETS
END DESIGN
