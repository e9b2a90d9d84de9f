set timing_corners {SS FF}
source flow/load.tcl
read_modes

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# Setup and hold slack on the two sides of each scheduling candidate: the
# data inputs and the outputs of every macro, and of the registers that
# OFFSET_REGISTERS names by pattern. An early clock moves slack from the
# input side to the output side, and hold margin to the input side.
proc worst {pins property} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    expr {$worst == 1e9 ? "none" : [format %.1f $worst]}
}

set_mode func
set out [open $::env(OFFSET_SLACKS) w]
puts $out "instance\tmaster\tclock_arrival_ps\tinput_setup_ps\tinput_hold_ps\toutput_setup_ps"
set candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend candidates [$inst getName]
    }
}
foreach pattern $::env(OFFSET_REGISTERS) {
    foreach cell [get_cells -hierarchical $pattern] {
        lappend candidates [get_full_name $cell]
    }
}
foreach name $candidates {
    set inputs {}
    set outputs {}
    set clock_pin ""
    foreach pin [get_pins -of_objects [get_cells $name]] {
        if {[sta::is_clock $pin]} {
            set clock_pin $pin
        } elseif {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } elseif {[get_property $pin direction] eq "output"} {
            lappend outputs $pin
        }
    }
    if {$clock_pin eq ""} {
        continue
    }
    set arrival [format %.1f [get_property $clock_pin arrival_max_rise]]
    puts $out [join [list $name [get_property [get_cells $name] ref_name] $arrival \
        [worst $inputs slack_max] [worst $inputs slack_min] [worst $outputs slack_max]] \t]
}
close $out
