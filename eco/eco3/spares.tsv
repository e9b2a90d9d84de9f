instance	pin	net	signal
spare_g088_nor2_0	A	_084259_	u_parser: COARSE beat taken in CONFIG, or CHECK
spare_g088_nor2_0	B	_084198_	u_parser: ENABLE beat taken in CONFIG, or CHECK
spare_g088_nor2_0	Y	eco3_coarse_enable_n	no COARSE or ENABLE beat
spare_g088_nor2_1	A	_084435_	u_parser: DELAY beat taken in CONFIG
spare_g088_nor2_1	B	eco3_window_cmd	u_parser.window_cmd
spare_g088_nor2_1	Y	eco3_delay_held_n	no DELAY beat and window_cmd clear
spare_g088_aoi22_0	A1	eco3_coarse_enable_n	
spare_g088_aoi22_0	A2	eco3_delay_held_n	
spare_g088_aoi22_0	B1	net3723	u_parser: state == CHECK
spare_g088_aoi22_0	B2	spare_g088_hi	constant 1
spare_g088_aoi22_0	Y	eco3_window_cmd_next	next state of u_parser.window_cmd
spare_g088_dff_0	D	eco3_window_cmd_next	
spare_g088_dff_0	QN	eco3_window_cmd_n	u_parser.window_cmd (register)
spare_g088_inv_0	A	eco3_window_cmd_n	
spare_g088_inv_0	Y	eco3_window_cmd	u_parser.window_cmd
spare_g088_inv_1	A	_072155_	u_parser.cfg_load
spare_g088_inv_1	Y	eco3_cfg_load_n	not cfg_load
spare_g095_nor2_0	A	eco3_cfg_load_n	
spare_g095_nor2_0	B	eco3_window_cmd_n	
spare_g095_nor2_0	Y	eco3_window_commit	cfg_window_commit
spare_g095_dff_0	D	eco3_window_commit	
spare_g095_dff_0	QN	eco3_commit_first_n	u_align.commit_q[0] (register)
spare_g095_inv_0	A	eco3_commit_first_n	
spare_g095_inv_0	Y	eco3_commit_first	u_align.commit_q[0]
spare_g008_dff_0	D	eco3_commit_first	
spare_g008_dff_0	QN	eco3_commit_second_n	u_align.commit_q[1] (register)
spare_g008_inv_0	A	eco3_commit_second_n	
spare_g008_inv_0	Y	eco3_commit_second	u_align.commit_q[1]
spare_g013_dff_0	D	eco3_commit_second	
spare_g013_dff_0	QN	eco3_commit_third_n	u_align.commit_q[2] (register)
spare_g013_nor2_0	A	eco3_commit_first	
spare_g013_nor2_0	B	eco3_commit_second	
spare_g013_nor2_0	Y	eco3_commit_early_n	neither commit_q[0] nor commit_q[1]
spare_g013_nand2_0	A	eco3_commit_early_n	
spare_g013_nand2_0	B	eco3_commit_third_n	
spare_g013_nand2_0	Y	eco3_blank	|commit_q
spare_g013_nor2_1	A	_016655_	u_align.read_hit_q (inverted)
spare_g013_nor2_1	B	eco3_blank	
spare_g013_nor2_1	Y	eco3_read_hit	read_hit_q && !(|commit_q)
_160923_	A	eco3_read_hit	u_align.out_select[0] input, was _037355_
_160924_	B	eco3_read_hit	u_align.out_select[1] input, was _037355_
_160925_	A	eco3_read_hit	u_align.out_select[2] input, was _037355_
_160926_	A	eco3_read_hit	u_align.out_select[3] input, was _037355_
