# Connections that the metal-only ECO of release 2.1 makes on release 2.0's routed top. Every row is a
# pin and the net that it lies on after the ECO; every other pin keeps its net. Nets that release 2.0
# lacks are made by the ECO.
instance	pin	net	role
spare_segment_lsu_g03_dff_0	CLK	clknet_leaf_4_axi_aclk	serial bit, on an axi_aclk leaf of u_config
spare_segment_lsu_g03_dff_0	D	eco_serial_next	serial bit
spare_segment_lsu_g03_dff_0	SE	net6158	scan enable of u_config's leaf 4 flops
spare_segment_lsu_g03_dff_0	SI	_04735_	chain: after u_config.rst_q_n
spare_segment_lsu_g03_dff_0	QN	eco_serial_n	serial bit, inverted
u_config.ar_index_q[2]$_DFFE_PP_	SI	eco_serial_n	chain: before u_config.ar_index_q[2]
spare_segment_lsu_g03_inv_x4	A	eco_serial_n	serial bit
spare_segment_lsu_g03_inv_x4	Y	eco_serial	serial bit
spare_segment_lsu_g03_aoi22	A1	_16811_	CTRL write with strobe 0
spare_segment_lsu_g03_aoi22	A2	_00250_	written bit 2, inverted
spare_segment_lsu_g03_aoi22	B1	_16812_	no CTRL write
spare_segment_lsu_g03_aoi22	B2	eco_serial_n	serial bit, inverted
spare_segment_lsu_g03_aoi22	Y	eco_serial_kept	serial bit before reset
spare_segment_lsu_g03_and2	A	_09508_	u_config out of reset
spare_segment_lsu_g03_and2	B	eco_serial_kept	serial bit before reset
spare_segment_lsu_g03_and2	Y	eco_serial_next	next serial bit
spare_segment_lsu_g04_and2	A	_10591_	read address is CTRL
spare_segment_lsu_g04_and2	B	eco_serial	serial bit
spare_segment_lsu_g04_and2	Y	eco_serial_read	CTRL read of bit 2
spare_segment_lsu_g04_or2	A	_10625_	read data bit 2 of release 2.0
spare_segment_lsu_g04_or2	B	eco_serial_read	CTRL read of bit 2
spare_segment_lsu_g04_or2	Y	eco_read_data_2	read data bit 2
_22380_	A2	eco_read_data_2	read data bit 2, into rdata_q[2]
spare_segment_lsu_g02_inv_x2	A	_16815_	unit idle, next value of STATUS bit 2
spare_segment_lsu_g02_inv_x2	Y	eco_issue_busy	a micro-op outstanding
spare_segment_lsu_g02_oai22	A1	eco_serial	serial bit
spare_segment_lsu_g02_oai22	A2	eco_serial	serial bit
spare_segment_lsu_g02_oai22	B1	eco_issue_busy	a micro-op outstanding
spare_segment_lsu_g02_oai22	B2	_09633_	micro-op taken
spare_segment_lsu_g02_oai22	Y	eco_issue_open	serial issue allows a micro-op
spare_segment_lsu_g02_inv_x4	A	eco_issue_open	serial issue allows a micro-op
spare_segment_lsu_g02_inv_x4	Y	eco_issue_held	serial issue holds micro-ops off
spare_segment_lsu_g02_or2	A	_16931_	reset of uop_issue_ready
spare_segment_lsu_g02_or2	B	eco_issue_held	serial issue holds micro-ops off
spare_segment_lsu_g02_or2	Y	eco_issue_stop	reset or serial hold
_28689_	B1	eco_issue_stop	clears the next uop_issue_ready
_28689_	B2	eco_issue_stop	clears the next uop_issue_ready
