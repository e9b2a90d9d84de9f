# registers whose next state ECO 2 changes (the RTL patch) or rebuilds (the lane's two bits that
# ECO 1 changed), for the count of a cone copied from the synthesis of the patched RTL
u_align.reach[*
u_align.out_select[*
u_parser.lead_limit[0]$*
u_lane.res_word[0]$*
u_lane.res_word[16]$*
