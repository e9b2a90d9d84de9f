set timing_corners {SS FF}
source flow/load.tcl
read_modes

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# A port that meets logic gets a buffer of its own between the two, kept
# through repair. Registers and macros may sit right at an input, but an
# output is driven by a buffer. An output whose driver also feeds logic gets
# a second buffer for those loads. An input whose loads lie further from its
# pin than PORT_REACH_UM gets its buffer at the pin, so that the pin's wire
# is short: a timing model lumps that wire into the pin capacitance, which a
# driver at the chip sees whole, and timing repair would otherwise put its
# first buffer beside the far register (scan_in had up to 11 fF there). The
# static ports under case analysis keep their trees.
set core [$block getCoreArea]
proc port_location {bterm core} {
    set box [$bterm getBBox]
    set inset [expr {round(1.0 * $::dbu)}]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set reach [expr {$::env(PORT_REACH_UM) * $dbu}]
set port_buffers {}
set pin_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in $::env(CLOCK_PORTS)} {
        continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set logic {}
    set far 0
    set box [$bterm getBBox]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        set register [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
        if {![regexp {^(BUF|HB)} [$master getName]] && !($input && $register)} {
            lappend logic $iterm
        }
        set pin [$iterm getBBox]
        set distance [expr {abs(([$pin xMin] + [$pin xMax] - [$box xMin] - [$box xMax]) / 2)
                            + abs(([$pin yMin] + [$pin yMax] - [$box yMin] - [$box yMax]) / 2)}]
        set far [expr {$far || ($distance > $reach && [$bterm getName] ni $::env(CASE_PORTS))}]
    }
    if {$input && ($far || [llength $logic])} {
        set location [port_location $bterm $core]
        lappend port_buffers [insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [$net getName] \
            -location $location -buffer_name port_buf -net_name port_net]
        incr pin_buffers
        continue
    }
    if {![llength $logic]} {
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
puts "cts repair: [llength $port_buffers] port buffers, $pin_buffers of them at input pins"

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
