set timing_corners {SS FF}
source flow/load.tcl

set reports $::env(STAGE_DIR)
detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DRT_END_ITERATION) \
    -output_drc $reports/drc.rpt \
    -verbose 1

save_stage
