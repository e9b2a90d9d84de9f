# Ports of eco/eco2/cone.sv and the nets of the routed block of release 1.4 that they are.
# in: the port is the net now on INSTANCE/PIN. out: INSTANCE/PIN moves onto the port's net.
# Names are those of the routed block (registers with the suffix that synthesis gives them).
# unit: the unit of the instance (gates that synthesis named by number carry no unit in their name).
# The lane's terms are the inputs of release 1.3's last gates of res_word[0] and [16], which ECO 1
# removed, and the saturation's selects; the difference bits are pin B1 of the last gate of each bit.
# tap: the input is taken through a buffer of its own beside the net's driver, so that the net, on a
# path of the block that is short of slack, takes one short branch more and no long wire.
port	kind	reference	unit	tap
cancel_mode_n	in	u_scheduler.cancel_mode$_SDFFE_PP0P_/QN	u_scheduler	tap
branch_n[0]	in	u_scheduler.branch[0]$_SDFFE_PP0P_/QN	u_scheduler	tap
branch_n[1]	in	u_scheduler.branch[1]$_SDFFE_PP0P_/QN	u_scheduler	tap
int_delay_n[0]	in	u_parser.cfg_int_delay[0]$_SDFF_PP0_/QN	u_parser	tap
int_delay_n[1]	in	u_parser.cfg_int_delay[1]$_SDFF_PP0_/QN	u_parser	tap
int_delay_n[2]	in	u_parser.cfg_int_delay[2]$_SDFF_PP0_/QN	u_parser	tap
int_delay_n[3]	in	u_parser.cfg_int_delay[3]$_SDFF_PP0_/QN	u_parser	tap
int_delay_n[4]	in	u_parser.cfg_int_delay[4]$_SDFF_PP0_/QN	u_parser	tap
int_delay_n[5]	in	u_parser.cfg_int_delay[5]$_SDFF_PP0_/QN	u_parser	tap
int_delay_n[6]	in	u_parser.cfg_int_delay[6]$_SDFF_PP0_/QN	u_parser	tap
int_delay_n[7]	in	u_parser.cfg_int_delay[7]$_SDFF_PP0_/QN	u_parser	tap
int_delay_n[8]	in	u_parser.cfg_int_delay[8]$_SDFF_PP0_/QN	u_parser	tap
int_delay_n[9]	in	u_parser.cfg_int_delay[9]$_SDFF_PP0_/QN	u_parser	tap
int_delay_n[10]	in	u_parser.cfg_int_delay[10]$_SDFF_PP0_/QN	u_parser	tap
int_delay_n[11]	in	u_parser.cfg_int_delay[11]$_SDFF_PP0_/QN	u_parser	tap
int_delay_n[12]	in	u_parser.cfg_int_delay[12]$_SDFF_PP0_/QN	u_parser	tap
int_delay_n[13]	in	u_parser.cfg_int_delay[13]$_SDFF_PP0_/QN	u_parser	tap
int_delay_n[14]	in	u_parser.cfg_int_delay[14]$_SDFF_PP0_/QN	u_parser	tap
int_delay_n[15]	in	u_parser.cfg_int_delay[15]$_SDFF_PP0_/QN	u_parser	tap
int_delay_n[16]	in	u_parser.cfg_int_delay[16]$_SDFF_PP0_/QN	u_parser	tap
int_delay_n[17]	in	u_parser.cfg_int_delay[17]$_SDFF_PP0_/QN	u_parser	tap
int_delay_n[18]	in	u_parser.cfg_int_delay[18]$_SDFF_PP0_/QN	u_parser	tap
int_delay_n[19]	in	u_parser.cfg_int_delay[19]$_SDFF_PP0_/QN	u_parser	tap
int_delay_n[20]	in	u_parser.cfg_int_delay[20]$_SDFF_PP0_/QN	u_parser	tap
int_delay_n[21]	in	u_parser.cfg_int_delay[21]$_SDFF_PP0_/QN	u_parser	tap
int_delay_n[22]	in	u_parser.cfg_int_delay[22]$_SDFF_PP0_/QN	u_parser	tap
int_delay_n[23]	in	u_parser.cfg_int_delay[23]$_SDFF_PP0_/QN	u_parser	tap
max_delay_n[0]	in	u_align.max_delay_q[0]$_SDFF_PP0_/QN	u_align	-
max_delay_n[1]	in	u_align.max_delay_q[1]$_SDFF_PP0_/QN	u_align	-
max_delay_n[2]	in	u_align.max_delay_q[2]$_SDFF_PP0_/QN	u_align	-
max_delay_n[3]	in	u_align.max_delay_q[3]$_SDFF_PP0_/QN	u_align	-
max_delay_n[4]	in	u_align.max_delay_q[4]$_SDFF_PP0_/QN	u_align	-
max_delay_n[5]	in	u_align.max_delay_q[5]$_SDFF_PP0_/QN	u_align	-
read_branch_n[0]	in	u_align.read_branch_q[0]$_DFF_P_/QN	u_align	-
read_branch_n[1]	in	u_align.read_branch_q[1]$_DFF_P_/QN	u_align	-
out_select_d[0]	in	u_align.out_select[0]$_SDFF_PP0_/D	u_align	-
out_select_d[1]	in	u_align.out_select[1]$_SDFF_PP0_/D	u_align	-
out_select_d[2]	in	u_align.out_select[2]$_SDFF_PP0_/D	u_align	-
out_select_d[3]	in	u_align.out_select[3]$_SDFF_PP0_/D	u_align	-
out_select_new[0]	out	u_align.out_select[0]$_SDFF_PP0_/D	u_align	-
out_select_new[1]	out	u_align.out_select[1]$_SDFF_PP0_/D	u_align	-
out_select_new[2]	out	u_align.out_select[2]$_SDFF_PP0_/D	u_align	-
out_select_new[3]	out	u_align.out_select[3]$_SDFF_PP0_/D	u_align	-
lead_limit0_n	in	u_parser.lead_limit[0]$_DFFE_PP_/QN	u_parser	-
lead_limit0_hold_n	out	_149292_/A	u_parser	-
reach_sum[0]	in	u_align.reach[0]$_SDFF_PP1_/D	u_align	-
reach_sum[1]	in	u_align.reach[1]$_SDFF_PP1_/D	u_align	-
reach_sum[2]	in	u_align.reach[2]$_SDFF_PP0_/D	u_align	-
reach_sum[3]	in	u_align.reach[3]$_SDFF_PP0_/D	u_align	-
reach_sum[4]	in	u_align.reach[4]$_SDFF_PP0_/D	u_align	-
reach_sum[5]	in	u_align.reach[5]$_SDFF_PP0_/D	u_align	-
reach_sum[6]	in	u_align.reach[6]$_SDFF_PP0_/D	u_align	-
reach_sum[7]	in	u_align.reach[7]$_SDFF_PP0_/D	u_align	-
reach_sum[8]	in	u_align.reach[8]$_SDFF_PP0_/D	u_align	-
reach_sum[9]	in	u_align.reach[9]$_SDFF_PP0_/D	u_align	-
reach_sum[10]	in	u_align.reach[10]$_SDFF_PP0_/D	u_align	-
cancel_mode_d	in	u_scheduler.cancel_mode$_SDFFE_PP0P_/D	u_scheduler	tap
reach_new[0]	out	u_align.reach[0]$_SDFF_PP1_/D	u_align	-
reach_new[1]	out	u_align.reach[1]$_SDFF_PP1_/D	u_align	-
reach_new[2]	out	u_align.reach[2]$_SDFF_PP0_/D	u_align	-
reach_new[3]	out	u_align.reach[3]$_SDFF_PP0_/D	u_align	-
reach_new[4]	out	u_align.reach[4]$_SDFF_PP0_/D	u_align	-
reach_new[5]	out	u_align.reach[5]$_SDFF_PP0_/D	u_align	-
reach_new[6]	out	u_align.reach[6]$_SDFF_PP0_/D	u_align	-
reach_new[7]	out	u_align.reach[7]$_SDFF_PP0_/D	u_align	-
reach_new[8]	out	u_align.reach[8]$_SDFF_PP0_/D	u_align	-
reach_new[9]	out	u_align.reach[9]$_SDFF_PP0_/D	u_align	-
reach_new[10]	out	u_align.reach[10]$_SDFF_PP0_/D	u_align	-
low0_terms[0]	in	_119270_/Y	u_lane	-
low0_terms[1]	in	rebuffer1111/Y	u_lane	-
low0_terms[2]	in	u_lane.total[1][13]$_DFF_P_/QN	u_lane	-
low0_terms[3]	in	_119462_/Y	u_lane	-
low0_terms[4]	in	_165989_/Y	u_lane	-
low0_terms[5]	in	_165991_/Y	u_lane	-
low_diff[1]	in	_166170_/B1	u_lane	-
low_diff[2]	in	_166171_/B1	u_lane	-
low_diff[3]	in	_166172_/B1	u_lane	-
low_diff[4]	in	_166173_/B1	u_lane	-
low_diff[5]	in	_166174_/B1	u_lane	-
low_diff[6]	in	_166175_/B1	u_lane	-
low_diff[7]	in	_166176_/B1	u_lane	-
low_diff[8]	in	_166177_/B1	u_lane	-
low_diff[9]	in	_166178_/B1	u_lane	-
low_diff[10]	in	_166179_/B1	u_lane	-
low_diff[11]	in	_166180_/B1	u_lane	-
low_diff[12]	in	_166181_/B1	u_lane	-
low_diff[13]	in	_166182_/B1	u_lane	-
low_diff[14]	in	_166183_/B1	u_lane	-
low_diff15_n	in	_166184_/B1	u_lane	-
high0_terms[0]	in	_120101_/Y	u_lane	-
high0_terms[1]	in	rebuffer1111/Y	u_lane	-
high0_terms[2]	in	u_lane.total[0][13]$_DFF_P_/QN	u_lane	-
high0_terms[3]	in	_120560_/Y	u_lane	-
high0_terms[4]	in	_166007_/Y	u_lane	-
high0_terms[5]	in	_166353_/Y	u_lane	-
high_diff[1]	in	_166355_/B1	u_lane	-
high_diff[2]	in	_166356_/B1	u_lane	-
high_diff[3]	in	_166386_/B1	u_lane	-
high_diff[4]	in	_166387_/B1	u_lane	-
high_diff[5]	in	_166388_/B1	u_lane	-
high_diff[6]	in	_166389_/B1	u_lane	-
high_diff[7]	in	_166390_/B1	u_lane	-
high_diff[8]	in	_166391_/B1	u_lane	-
high_diff[9]	in	_166392_/B1	u_lane	-
high_diff[10]	in	_166393_/B1	u_lane	-
high_diff[11]	in	_166394_/B1	u_lane	-
high_diff[12]	in	_166395_/B1	u_lane	-
high_diff[13]	in	_166396_/B1	u_lane	-
high_diff[14]	in	_166397_/B1	u_lane	-
high_diff15_n	in	_166398_/B1	u_lane	-
res0_d	out	u_lane.res_word[0]$_DFF_P_/D	u_lane	-
res16_d	out	u_lane.res_word[16]$_DFF_P_/D	u_lane	-
