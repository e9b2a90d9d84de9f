source flow/load.tcl
read_sdc $::env(SDC_FUNC)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# electrical repair, which also gives scan_en its buffer tree; the spares'
# tie nets are dont_touch, which repair_tie_fanout keeps whole
repair_design
repair_tie_fanout -separation 1.0 [lindex [get_lib_pins TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 1.0 [lindex [get_lib_pins TIEHIx1_ASAP7_75t_L/H] 0]

# legal placement; the spare groups are legalised with the rest and then
# fixed (FIRM), so that no later stage moves them
detailed_placement
set spares 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        incr spares
    }
}
puts "place: $spares spare and tie cells fixed"
audit_spares
improve_placement
optimize_mirroring
check_placement -verbose
global_connect

# timing at the slow corner, clocks still ideal
estimate_parasitics -placement
set reports $::env(STAGE_DIR)
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/hold.rpt
report_tns > $reports/summary.rpt
report_wns >> $reports/summary.rpt
report_worst_slack -max >> $reports/summary.rpt
report_worst_slack -min >> $reports/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area >> $reports/summary.rpt

audit_spares
write_def $::env(STAGE_DIR)/$::env(DESIGN).def
write_verilog $::env(STAGE_DIR)/$::env(DESIGN).v
save_stage
