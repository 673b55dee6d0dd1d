# instance	pin	net
# RESTART FROM THE SYNCHRONIZER
# _04577_ is the synchronizer's inverted output (1 in reset) and _04533_ the reset register's
# (0 in reset); the slave's logic moves from _04533_ to their combination.
spare_00_inv_1	A	_04577_
spare_00_inv_1	Y	axi_sync_n
spare_00_nand2_0	A	_04533_
spare_00_nand2_0	B	axi_sync_n
spare_00_nand2_0	Y	axi_restart
spare_00_inv_0	A	axi_restart
spare_00_inv_0	Y	axi_restart_n
_27417_	A	axi_restart_n
_28433_	A	axi_restart_n
_28439_	A	axi_restart_n
_28447_	A3	axi_restart_n
_28451_	A	axi_restart_n
_28452_	A3	axi_restart_n
_29121_	B	axi_restart_n
_41302_	C	axi_restart_n
_41305_	B	axi_restart_n
remap15435	B	axi_restart_n
remap24542	B	axi_restart_n
remap30298	B	axi_restart_n
remap30511	B	axi_restart_n
# RESPONSE VALIDS AT THE PINS
spare_00_nor2_0	A	_05107_
spare_00_nor2_0	B	_04577_
spare_00_nor2_0	Y	bvalid_pin
output13081	A	bvalid_pin
spare_00_nor2_1	A	_05108_
spare_00_nor2_1	B	_04577_
spare_00_nor2_1	Y	rvalid_pin
output13116	A	rvalid_pin
