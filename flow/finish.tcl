set timing_corners {SS FF}
source flow/load.tcl

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
audit_spares

# Sign-off reads the DEF; both are written before extraction, which drops
# the router's patches.
set final $::env(STAGE_DIR)
write_db $final/$::env(DESIGN).odb
write_def $final/$::env(DESIGN).def
write_verilog $final/$::env(DESIGN).v

# routed timing of both modes at both corners
read_modes
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final/$::env(DESIGN).spef
read_spef $final/$::env(DESIGN).spef
file delete $final/summary.rpt
report_scenes $final/summary.rpt
report_design_area >> $final/summary.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -scenes SS_func > $final/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -scenes FF_func > $final/hold.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -scenes SS > $final/hold_shift.rpt
report_clock_latency -scenes SS_func > $final/clock.rpt
report_clock_skew >> $final/clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $final/electrical.rpt
