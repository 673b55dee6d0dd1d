# instance	pin	net
# MASK REGISTER
spare_01_sdf_0	CLK	clknet_leaf_2_clknet_clk_west_1
spare_01_sdf_0	D	saturation_mask_next
spare_01_sdf_0	SE	net22849
spare_01_sdf_0	SI	_00252_
spare_01_sdf_0	QN	saturation_mask_n
u_feeder.lane_i[39]$_DFFE_PP_	SI	saturation_mask_n
spare_01_inv_0	A	saturation_mask_n
spare_01_inv_0	Y	saturation_mask
# LOAD AND RESET
spare_01_nor2_0	A	net15231
spare_01_nor2_0	B	_00289_
spare_01_nor2_0	Y	saturation_mask_data
spare_01_ao22_0	A1	_25079_
spare_01_ao22_0	A2	saturation_mask_data
spare_01_ao22_0	B1	_25080_
spare_01_ao22_0	B2	saturation_mask
spare_01_ao22_0	Y	saturation_mask_next
# SET GATE OF THE STATUS BIT
spare_01_nor2_1	A	net15231
spare_01_nor2_1	B	saturation_mask
spare_01_nor2_1	Y	saturation_set_enable
eco_saturation_061	B1	saturation_set_enable
# READ-BACK AT BIT 2
spare_01_nand2_0	A	net27143
spare_01_nand2_0	B	_10506_
spare_01_nand2_0	Y	control_read_n
spare_01_inv_1	A	control_read_n
spare_01_inv_1	Y	control_read
spare_01_aoi21_0	A1	control_read
spare_01_aoi21_0	A2	saturation_mask
spare_01_aoi21_0	B	_10538_
spare_01_aoi21_0	Y	read_data_2_n
spare_01_xor2_0	A	read_data_2_n
spare_01_xor2_0	Y	read_data_2
_28563_	A1	read_data_2
