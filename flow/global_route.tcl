set timing_corners {SS FF}
source flow/load.tcl
read_modes

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set reports $::env(STAGE_DIR)
global_route -congestion_report_file $reports/congestion.rpt -verbose

# repair on the routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

# Rerouted nets can detour round crowded places and then break slew limits
# that they met on their first routes, so they are repaired once more.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_case_nets
detailed_placement
check_placement -verbose
global_route -end_incremental
global_connect

# The kit has no antenna rules, so this only confirms that none apply.
set antennas [check_antennas -report_file $reports/antenna.rpt]
if {$antennas > 0} {
    error "global route: $antennas antenna violations"
}

estimate_parasitics -global_routing
file delete $reports/summary.rpt
report_scenes $reports/summary.rpt
report_design_area >> $reports/summary.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -scenes SS_func > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -scenes FF_func > $reports/hold.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -scenes SS > $reports/hold_shift.rpt
report_clock_latency -scenes SS_func > $reports/clock.rpt
report_clock_skew >> $reports/clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

save_stage
