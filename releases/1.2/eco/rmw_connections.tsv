instance	pin	net	role
spare_01_sdff0	CLK	clknet_leaf_13_hclk	CTRL.RMW_EN register, hclk leaf
spare_01_sdff0	D	rmw_ctrl_d	CTRL.RMW_EN register, next value
spare_01_sdff0	QN	rmw_ctrl_n	CTRL.RMW_EN register, inverted output
spare_01_inv2	A	rmw_ctrl_n	RMW_EN true polarity
spare_01_inv2	Y	rmw_ctrl	RMW_EN true polarity
spare_01_ao22	A1	_026457_	write_ctrl ? hwdata[1] : RMW_EN, select
spare_01_buf2	A	ahb_hwdata[1]	port buffer of ahb_hwdata[1]
spare_01_buf2	Y	rmw_hwdata1	port buffer of ahb_hwdata[1]
spare_01_ao22	A2	rmw_hwdata1	write_ctrl ? hwdata[1] : RMW_EN, write data
spare_01_ao22	B1	_012652_	write_ctrl ? hwdata[1] : RMW_EN, inverted select
spare_01_ao22	B2	rmw_ctrl	write_ctrl ? hwdata[1] : RMW_EN, held value
spare_01_ao22	Y	rmw_ctrl_now	RMW_EN with a write forwarded
spare_01_nand2	A	port_net14	clear by ahb_hresetn
spare_01_nand2	B	rmw_ctrl_now	clear by ahb_hresetn
spare_01_nand2	Y	rmw_ctrl_d_n	clear by ahb_hresetn
spare_01_inv4	A	rmw_ctrl_d_n	clear by ahb_hresetn
spare_01_inv4	Y	rmw_ctrl_d	clear by ahb_hresetn
spare_01_nor2	A	_026428_	CTRL word decode
spare_01_nor2	B	_026407_	CTRL word decode
spare_01_nor2	Y	rmw_ctrl_word	CTRL word decode
spare_01_oai21	A1	_026478_	read data bit 1, other words
spare_01_oai21	A2	spare_01_lo	read data bit 1, unused input off the high tie
spare_01_oai21	B	_026468_	read data bit 1, ID word
spare_01_oai21	Y	rmw_rdata1_z	read data bit 1
spare_01_aoi21	A1	rmw_ctrl_word	read data bit 1, CTRL word
spare_01_aoi21	A2	rmw_ctrl_now	read data bit 1, CTRL word
spare_01_aoi21	B	rmw_rdata1_z	read data bit 1
spare_01_aoi21	Y	rmw_rdata1_n	read data bit 1, inverted
_059820_	B	rmw_rdata1_n	read data bit 1 into its register's reset gate
_059810_	E	spare_01_hi	read data bit 0 loses the ID term
spare_12_buf4	A	rmw_ctrl	RMW_EN repeater
spare_12_buf4	Y	rmw_ctrl_r1	RMW_EN repeater
spare_25_buf4	A	rmw_ctrl_r1	RMW_EN repeater
spare_25_buf4	Y	rmw_ctrl_r2	RMW_EN repeater
spare_32_buf4	A	rmw_ctrl_r2	RMW_EN repeater
spare_32_buf4	Y	rmw_ctrl_r3	RMW_EN repeater
spare_36_sdff0	CLK	clknet_leaf_105_mclk	RMW_EN synchronizer, first stage, mclk leaf
spare_36_sdff0	D	rmw_ctrl_r3	RMW_EN synchronizer, first stage
spare_36_sdff0	QN	rmw_sync1_n	RMW_EN synchronizer, first stage
spare_36_inv2	A	rmw_sync1_n	RMW_EN synchronizer, between stages
spare_36_inv2	Y	rmw_sync1	RMW_EN synchronizer, between stages
spare_36_sdff1	CLK	clknet_leaf_105_mclk	RMW_EN synchronizer, second stage, mclk leaf
spare_36_sdff1	D	rmw_sync1	RMW_EN synchronizer, second stage
spare_36_sdff1	QN	rmw_enable_n	RMW_EN on mclk, inverted
spare_36_nand2	A	_032236_	line classified as WRM (code bit 2)
spare_36_nand2	B	_032222_	line classified as WRM (code bit 0)
spare_36_nand2	Y	rmw_wrm_n	line classified as WRM, inverted
spare_36_ao22	A1	_032234_	code bit 1 of the classified line, inverted
spare_36_ao22	A2	rmw_wrm_n	code bit 1 set for RMW
spare_36_ao22	B1	_032234_	code bit 1 of the classified line, inverted
spare_36_ao22	B2	rmw_enable_n	code bit 1 set for RMW
spare_36_ao22	Y	rmw_code1_n	code bit 1 with RMW, inverted
rebuffer5973	A	rmw_code1_n	code bit 1 into the holding stage and output register
_062512_	A	spare_06_lo	CMD_WRM counts codes 5 and 7
