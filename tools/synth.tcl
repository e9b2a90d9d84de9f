# settings come from the environment, set by tools/tools.mk from flow/config.mk
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# standard cells first, so that their units (ps, fF) hold; macros last
foreach lib $::env(CELL_LIBS) {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}

# sources
read_rtl -top $::env(DESIGN) {*}$::env(SYNTH_SOURCES)

# area runs keep the modules named, so that cells can be counted by unit
set keep_modules [expr {[info exists ::env(SYNTH_KEEP_HIERARCHY)] ? $::env(SYNTH_KEEP_HIERARCHY) : ""}]
if {[llength $keep_modules] > 0} {
    set_keep_hierarchy {*}$keep_modules
}

# registers pair one to one with the source, for the equivalence check and sign-off
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $::env(SDC_INCLUDE_DIR) $::env(SDC_FUNC)

synthesize -effort $::env(SYNTH_EFFORT) -goal $::env(SYNTH_GOAL) -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 10 > $out_dir/checks.rpt
write_netlist $out_dir/$::env(DESIGN).v

# cells by module, and a flat copy whose cell names begin with their module's path
if {[llength $keep_modules] > 0} {
    report_cell_usage > $out_dir/modules.rpt
    write_netlist -flat -paths $out_dir/$::env(DESIGN).flat.v
}
