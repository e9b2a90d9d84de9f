foreach lib $::env(READBACK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(READBACK_NETLIST)
link_design $::env(READBACK_TOP)

# Every instance needs a timing view but fill, taps and decap, which the
# netlist reader turns into empty boxes without an error.
set unbound {}
foreach instance [get_cells *] {
    if {[get_property $instance liberty_cell] eq "NULL"
        && ![regexp $::env(READBACK_PHYSICAL) [get_property $instance ref_name]]} {
        lappend unbound "[get_full_name $instance] ([get_property $instance ref_name])"
    }
}
if {[llength $unbound]} {
    error "readback: [llength $unbound] instances have no timing view, first [lindex $unbound 0]"
}

# A SPEF of another layout, or a cut one, leaves loaded nets bare.
# Dangling outputs are never annotated and are not counted.
if {$::env(READBACK_SPEF) ne ""} {
    read_spef $::env(READBACK_SPEF)
    with_output_to_variable annotation [list report_parasitic_annotation -report_unannotated]
    set bare {}
    foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set nets {}
        if {[llength [get_ports -quiet $name]]} {
            set nets [get_nets -quiet $name]
        } elseif {[llength [get_pins -quiet $name]]} {
            set nets [get_nets -quiet -of_objects [get_pins $name]]
        }
        if {[llength $nets] && [llength [get_pins -quiet -of_objects $nets -filter "direction == input"]]} {
            lappend bare $name
        }
    }
    if {[llength $bare]} {
        error "readback: [llength $bare] loaded nets have no parasitics in $::env(READBACK_SPEF), first [lindex $bare 0]"
    }
}

read_sdc $::env(READBACK_SDC)
set_propagated_clock [all_clocks]
with_output_to_variable units {report_units}
if {![regexp {time\s+1ps} $units]} {
    error "readback: time unit is not 1ps: $units"
}

set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]

# Load of each clock port, pins and wire, and in the flat timing the
# earliest, mean and latest arrival at the rising-edge registers from an
# undriven port. The port budgets count from the mean.
set out [open $::env(READBACK_OUT).clocks w]
puts $out "port\tcapacitance_ff\tclock\tmean_ps\tearliest_ps\tlatest_ps"
foreach clock [all_clocks] {
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    with_output_to_variable text [list report_net -digits 4 $port]
    if {![regexp {Total capacitance:\s+(\S+)} $text -> range]} {
        error "readback: no capacitance of the net of $port: $text"
    }
    lassign {none none none} mean earliest latest
    if {$::env(READBACK_SPEF) ne ""} {
        set times {}
        set earlies {}
        set lates {}
        set unclocked {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_macro]} {
                continue
            }
            if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $output}]} {
                continue
            }
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            if {![string is double -strict $early] || ![string is double -strict $late]
                || abs($early) > 1e20 || abs($late) > 1e20} {
                lappend unclocked [get_full_name $pin]
                continue
            }
            lappend times [expr {($early + $late) / 2}]
            lappend earlies $early
            lappend lates $late
        }
        # A register that the clock reaches in the layout but no edge reaches
        # in the timer is untimed: the read-back cannot stand for it.
        if {[llength $unclocked]} {
            error "readback: [llength $unclocked] registers of [get_name $clock] get no clock edge, first [lindex $unclocked 0]"
        }
        if {![llength $times]} {
            error "readback: no register of [get_name $clock] has a clock arrival"
        }
        set mean [format %.3f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
        set earliest [format %.3f [tcl::mathfunc::min {*}$earlies]]
        set latest [format %.3f [tcl::mathfunc::max {*}$lates]]
    }
    puts $out [join [list $port [lindex [split $range -] end] [get_name $clock] $mean $earliest $latest] \t]
}
close $out

set out [open $::env(READBACK_OUT).new w]
puts $out "case\tport\tdirection\tsetup_ps\thold_ps"

# Worst slack through each data port, first with the ports undriven as the
# model was written, then with the block's own input driver, which tries
# the model's tables away from their first point.
proc port_slacks {out case clock_ports} {
    foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
        if {$port in $clock_ports} {
            continue
        }
        set object [get_ports $port]
        set slacks {}
        foreach side {slack_max slack_min} {
            set slack [get_property $object $side]
            lappend slacks [expr {[string is double -strict $slack] && abs($slack) < 1e20 ? [format %.3f $slack] : "none"}]
        }
        puts $out [join [list $case $port [get_property $object direction] {*}$slacks] \t]
    }
}
port_slacks $out bare $clock_ports
set_driving_cell -lib_cell $::env(READBACK_DRIVER) -pin Y [all_inputs]
port_slacks $out driven $clock_ports
close $out

file rename -force $::env(READBACK_OUT).new $::env(READBACK_OUT)
puts "readback: [llength [get_ports *]] ports timed, written to $::env(READBACK_OUT)"
