set timing_corners {SS FF}
source flow/load.tcl
read_modes

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# A port that meets logic gets a buffer of its own between the two, kept
# through repair. Registers and macros may sit right at an input, but an
# output is driven by a buffer. An output whose driver also feeds logic gets
# a second buffer for those loads.
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in $::env(CLOCK_PORTS)} {
        continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set logic {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        set register [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
        if {![regexp {^(BUF|HB)} [$master getName]] && !($input && $register)} {
            lappend logic $iterm
        }
    }
    if {![llength $logic]} {
        continue
    }
    if {$input} {
        lappend port_buffers [insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [$net getName] \
            -buffer_name port_buf -net_name port_net]
        continue
    }
    set loads [lmap iterm $logic {
        if {![$iterm isInputSignal]} continue
        get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]
    if {[llength $loads]} {
        lappend port_buffers [insert_buffer -buffer_cell $::env(PORT_BUFFER) -load_pins $loads \
            -buffer_name port_load_buf -net_name port_load]
    }
    if {[llength $loads] < [llength $logic]} {
        lappend port_buffers [insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [$net getName] \
            -buffer_name port_buf -net_name port_net]
    }
}
if {[llength $port_buffers]} {
    set_dont_touch $port_buffers
}
puts "cts repair: [llength $port_buffers] port buffers"

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_case_nets
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement
improve_placement
check_placement -verbose
global_connect

# timing of both modes at both corners
estimate_parasitics -placement
set reports $::env(STAGE_DIR)
file delete $reports/summary.rpt
report_scenes $reports/summary.rpt
report_design_area >> $reports/summary.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -scenes SS_func > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -scenes FF_func > $reports/hold.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -scenes SS > $reports/hold_shift.rpt
report_clock_latency -scenes SS_func > $reports/clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

save_stage
