# registers whose next state the patch changes, and the new ones
u_lane.res_word[0]$*
u_lane.res_word[16]$*
u_parser.packet_bad$*
u_parser.stage_lambda_shift[*
u_parser.cfg_lambda_shift[4]$*
u_parser.cfg_lambda_shift[5]$*
u_parser.cfg_lambda_shift[6]$*
u_parser.cfg_lambda_shift[7]$*
u_parser.cfg_lambda_shift[8]$*
u_parser.cfg_lambda_shift[9]$*
u_parser.cfg_lambda_shift[10]$*
u_parser.cfg_lambda_shift[11]$*
u_parser.cfg_lambda_shift[12]$*
u_parser.cfg_lambda_shift[13]$*
u_parser.cfg_lambda_shift[14]$*
u_parser.cfg_lambda_shift[15]$*
u_rls.next_shift[*
