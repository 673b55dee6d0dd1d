VERSION 5.8 ;
DESIGN essence_bf ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 9 ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _00001_ NAND2x1_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - clkbuf_0_clk BUFx12f_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - spare_01_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
    - spare_01_sdf_0 SDFHx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - spare_01_tiehi_0 TIEHIx1_ASAP7_75t_R + PLACED ( 2700 0 ) N ;
    - spare_02_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
    - spare_02_sdf_0 SDFHx1_ASAP7_75t_R + PLACED ( 3780 0 ) N ;
    - u_register_port.upstream_enable$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_register_port.upstream_enable$_DFFE_PP_ CLK ) ( spare_01_sdf_0 CLK ) + USE CLOCK ;
    - upstream_enable ( u_register_port.upstream_enable$_DFFE_PP_ QN ) ( _00001_ A ) ( spare_01_nor2_0 A ) + USE SIGNAL ;
    - saturation_mask_n ( spare_01_sdf_0 QN ) ( _00001_ B ) + USE SIGNAL ;
    - saturation_mask_next ( spare_01_nor2_0 Y ) ( spare_01_sdf_0 D ) + USE SIGNAL ;
    - spare_01_tiehi ( spare_01_tiehi_0 H ) + USE SIGNAL ;
    - spare_02_tielo ( spare_02_nand2_0 A ) ( spare_02_nand2_0 B ) ( spare_02_sdf_0 CLK ) ( spare_02_sdf_0 D ) + USE SIGNAL ;
END NETS
END DESIGN
