instance	pin	net	signal
spare_g088_xor2_0	A	_006463_	u_parser.queue[0] (inverted): beat[0]
spare_g088_xor2_0	B	_015515_	u_parser.stage_branch_en[0] (inverted)
spare_g088_xor2_0	Y	eco3_enable_diff0	beat[0] != stage_branch_en[0]
spare_g095_xor2_0	A	_006464_	u_parser.queue[1] (inverted): beat[1]
spare_g095_xor2_0	B	_015516_	u_parser.stage_branch_en[1] (inverted)
spare_g095_xor2_0	Y	eco3_enable_diff1	beat[1] != stage_branch_en[1]
spare_g088_xnor2_0	A	_006465_	u_parser.queue[2] (inverted): beat[2]
spare_g088_xnor2_0	B	_015517_	u_parser.stage_branch_en[2] (inverted)
spare_g088_xnor2_0	Y	eco3_enable_same2	beat[2] == stage_branch_en[2]
spare_g095_xnor2_0	A	_006466_	u_parser.queue[3] (inverted): beat[3]
spare_g095_xnor2_0	B	_015518_	u_parser.stage_branch_en[3] (inverted)
spare_g095_xnor2_0	Y	eco3_enable_same3	beat[3] == stage_branch_en[3]
spare_g095_nor2_1	A	eco3_enable_diff0	
spare_g095_nor2_1	B	eco3_enable_diff1	
spare_g095_nor2_1	Y	eco3_enable_same01	beat[1:0] == stage_branch_en[1:0]
spare_g088_nand2_0	A	eco3_enable_same2	
spare_g088_nand2_0	B	eco3_enable_same3	
spare_g088_nand2_0	Y	eco3_enable_diff23	beat[3:2] != stage_branch_en[3:2]
spare_g095_inv_1	A	eco3_enable_diff23	
spare_g095_inv_1	Y	eco3_enable_same23	beat[3:2] == stage_branch_en[3:2]
spare_g088_nand2_1	A	eco3_enable_same01	
spare_g088_nand2_1	B	eco3_enable_same23	
spare_g088_nand2_1	Y	eco3_enable_diff	beat[3:0] != stage_branch_en
spare_g095_aoi22_0	A1	_084198_	u_parser: ENABLE beat taken in CONFIG, or CHECK
spare_g095_aoi22_0	A2	eco3_enable_diff	
spare_g095_aoi22_0	B1	_084259_	u_parser: COARSE beat taken in CONFIG, or CHECK
spare_g095_aoi22_0	B2	spare_g095_hi	constant 1
spare_g095_aoi22_0	Y	eco3_coarse_enable_n	no COARSE beat and no ENABLE beat that changes BRANCH_EN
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
spare_g095_nand2_0	A	_098816_	u_align: base idle and its distance nonzero (inverted hold term)
spare_g095_nand2_0	B	eco3_commit_third_n	
spare_g095_nand2_0	Y	eco3_base_hold	base holds: its hold term or commit_q[2]
spare_g095_nand2_1	A	eco3_base_hold	
spare_g095_nand2_1	B	eco3_base_hold	
spare_g095_nand2_1	Y	eco3_base_free	base may step: neither
_183800_	B	eco3_base_hold	u_align.step_up input, was _098815_
_183803_	A	eco3_base_free	u_align.step_down input, was _098816_
_186067_	B	eco3_base_free	u_align.jump input, was _098816_
