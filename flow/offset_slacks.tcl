# One corner and one mode a session, since a pin's slack is the worst over
# every scene that is loaded.
set timing_corners [list $::env(SLACK_CORNER)]
source flow/load.tcl
set ::clock_tree_built 1
if {$::env(SLACK_MODE) eq "shift"} {
    read_sdc [timed_shift_sdc $::env(SDC_SHIFT) $::env(STAGE_DIR)/shift_timed.sdc]
} else {
    read_sdc $::env(SDC_FUNC)

    # Scan hops are timed in functional mode too, but hold repair mends each
    # with a buffer whatever the offset, so they are left out here.
    set_disable_timing -from CLK -to SI [get_lib_cells */SDF*]
}
set_propagated_clock [all_clocks]
if {$::env(SLACK_PARASITICS) eq "estimate"} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    estimate_parasitics -placement
} else {
    read_spef $::env(SLACK_PARASITICS)
}

# Setup and hold slack on the two sides of each scheduling candidate: every
# macro, every register group behind a clock gate, and the other registers
# of the units in OFFSET_UNITS by register name. An early clock moves setup
# slack from the input side to the output side, and hold slack the other
# way; a late clock does the opposite.
# groups: name, kind and instances
set groups [dict create]
set grouped {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict set groups [$inst getName] [list macro [list $inst] ""]
        continue
    }
    if {![string match ICG* [$master getName]]} {
        continue
    }
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk eq "NULL"} {
        continue
    }
    set below [lmap iterm [registers_below $gclk] {$iterm getInst}]
    if {[llength $below] == 1 && [[[lindex $below 0] getMaster] isBlock]} {
        continue
    }
    set name [regsub {\.u_gate$} [$inst getName] {}]
    dict set groups $name [list gated $below "[$inst getName]/GCLK"]
    lappend grouped {*}[lmap item $below {$item getName}]
}
set grouped [lsort -unique $grouped]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set unit [lindex [split $name .] 0]
    if {$unit ni $::env(OFFSET_UNITS) || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
        || [lsearch -sorted -exact $grouped $name] >= 0} {
        continue
    }
    regsub -all {\\} $name {} base
    regsub {\$_.*$} $base {} base
    regsub -all {\[[0-9]+\]} $base {} base
    if {[dict exists $groups $base]} {
        dict set groups $base [list register [concat [lindex [dict get $groups $base] 1] [list $inst]] -]
    } else {
        dict set groups $base [list register [list $inst] -]
    }
}

# The worst path on a side may stay inside the group, such as an
# accumulator's own loop, which no offset of the group changes. Where the
# side is short, paths are walked in order of slack until one crosses the
# group's edge, and the worst inside is kept apart.
proc side_slacks {side pins members min_max} {
    set property [expr {$min_max eq "max" ? "slack_max" : "slack_min"}]
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst == 1e9} {
        return {none none}
    }
    if {$worst > $::env(OFFSET_SLACK_SEARCH_PS)} {
        return [list [format %.1f $worst] none]
    }
    if {$side eq "input"} {
        set paths [find_timing_paths -to $pins -path_delay $min_max -group_path_count 400 -endpoint_path_count 4]
    } else {
        set paths [find_timing_paths -from $pins -path_delay $min_max -group_path_count 400 -endpoint_path_count 4]
    }
    set outside none
    set inside none
    foreach path $paths {
        set other [get_property $path [expr {$side eq "input" ? "startpoint" : "endpoint"}]]
        set owner [get_full_name [$other instance]]
        set slack [format %.1f [get_property $path slack]]
        if {[dict exists $members $owner]} {
            if {$inside eq "none"} {
                set inside $slack
            }
        } elseif {$outside eq "none"} {
            set outside $slack
        }
        if {$outside ne "none" && $inside ne "none"} {
            break
        }
    }
    if {$outside eq "none"} {
        set outside ">[format %.1f [get_property [lindex $paths end] slack]]"
    }
    return [list $outside $inside]
}

# The clock gate above a sink checks its enable against the gate's own
# clock pin, which moves with the sink's offset.
proc gating_slacks {clock_pin} {
    set block [ord::get_db_block]
    set name [get_full_name $clock_pin]
    set cut [string last / $name]
    set net [[[$block findInst [string range $name 0 [expr {$cut - 1}]]] findITerm [string range $name [expr {$cut + 1}] end]] getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set driver [[$net getFirstOutput] getInst]
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set enable [get_pins "[$driver getName]/ENA"]
            return [list [format %.1f [get_property $enable slack_max]] [format %.1f [get_property $enable slack_min]]]
        }
        if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    return {none none}
}

set out [open $::env(OFFSET_SLACKS) w]
puts $out [join {group kind clock_pin sinks clock_arrival_ps input_setup_ps input_hold_ps output_setup_ps output_hold_ps loop_setup_ps loop_hold_ps gating_setup_ps gating_hold_ps} \t]
dict for {name entry} $groups {
    lassign $entry kind insts clock_pin
    set inputs {}
    set clocks {}
    set arrivals {}
    set members [dict create]
    foreach inst $insts {
        set pins [get_pins -of_objects [get_cells [$inst getName]]]
        dict set members [get_full_name [get_cells [$inst getName]]] 1

        # a register file's other side belongs to another clock
        set side ""
        foreach pin $pins {
            set lib_pin [get_property $pin lib_pin_name]
            if {$lib_pin in {rclk wclk} && "core_clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
                set side [string index $lib_pin 0]
            }
        }
        foreach pin $pins {
            set lib_pin [get_property $pin lib_pin_name]
            if {$side ne "" && [string index $lib_pin 0] ne $side} {
                continue
            }
            if {[sta::is_clock $pin]} {
                set arrival [get_property $pin arrival_max_rise]
                if {$arrival ne "" && $arrival < 1e6} {
                    lappend arrivals $arrival
                    lappend clocks $pin
                    if {$kind eq "macro"} {
                        set clock_pin [get_full_name $pin]
                    }
                }
            } elseif {[get_property $pin direction] eq "input" && $lib_pin ni {SI SE}} {
                lappend inputs $pin
            }
        }
    }
    if {![llength $arrivals]} {
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lassign [side_slacks input $inputs $members max] input_setup loop_setup
    lassign [side_slacks input $inputs $members min] input_hold loop_hold
    lassign [side_slacks output $clocks $members max] output_setup output_loop_setup
    lassign [side_slacks output $clocks $members min] output_hold output_loop_hold
    if {$loop_setup eq "none"} {
        set loop_setup $output_loop_setup
    }
    if {$loop_hold eq "none"} {
        set loop_hold $output_loop_hold
    }
    lassign [gating_slacks [lindex $clocks 0]] gating_setup gating_hold
    puts $out [join [list $name $kind $clock_pin [llength $insts] [format %.1f $mean] \
        $input_setup $input_hold $output_setup $output_hold $loop_setup $loop_hold $gating_setup $gating_hold] \t]
}
close $out
puts "offset slacks: [dict size $groups] groups written to $::env(OFFSET_SLACKS)"
