foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# parasitics
# Estimates serve only while no routed layout exists, and the summary says so.
if {$::env(CHECK_PARASITICS) eq "estimate"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
} else {
    if {![file readable $::env(CHECK_PARASITICS)]} {
        error "clock arrivals: no parasitics file $::env(CHECK_PARASITICS)"
    }
    read_spef $::env(CHECK_PARASITICS)

    # A SPEF of another layout leaves nets bare, which a count alone does not
    # show, since dangling outputs are never annotated.
    with_output_to_variable annotation [list report_parasitic_annotation -report_unannotated]
    set bare 0
    foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        foreach pin [get_pins -quiet $name] {
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
                incr bare
            }
        }
    }
    if {$bare} {
        error "clock arrivals: $bare loaded nets have no parasitics in $::env(CHECK_PARASITICS)"
    }
}
set_propagated_clock [all_clocks]

with_output_to_variable units {report_units}
if {![regexp {time\s+1ps} $units]} {
    error "clock arrivals: time unit is not 1ps: $units"
}

set clock_name $::env(CHECK_CLOCK)
set clock [get_clocks $clock_name]
if {![llength $clock]} {
    error "clock arrivals: no clock $clock_name"
}

# register clock pins, then macro clock pins that the clock reaches
set sinks {}
foreach pin [all_registers -clock $clock_name -clock_pins] {
    set kind [expr {[get_property [$pin instance] is_macro] ? "macro" : "register"}]
    dict set sinks [get_full_name $pin] [list $pin $kind]
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[sta::is_clock $pin] && ![dict exists $sinks [get_full_name $pin]]} {
            dict set sinks [get_full_name $pin] [list $pin macro]
        }
    }
}

# the clock gate, if any, that each register hangs behind
proc below_gate {net gate} {
    upvar gates gates
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    below_gate [$output getNet] $gate
                }
            }
        } else {
            dict set gates [get_full_name [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]] $gate
        }
    }
}
set gates [dict create]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        below_gate [[$inst findITerm GCLK] getNet] [get_full_name [get_cells [$inst getName]]]
    }
}

# Each sink's arrival is read off the timer's report for the rising edge of
# the clock. A macro pin that only another clock reaches is skipped, any
# other sink without that line stops the check.
set head "($clock_name ^) r "
set out [open $::env(CHECK_OUT).new w]
puts $out "instance\tpin\tkind\tearly_ps\tlate_ps\tgate"
set written 0
set group_early [dict create]
set group_late [dict create]
foreach {name sink} $sinks {
    lassign $sink pin kind
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        if {$kind eq "macro"} {
            continue
        }
        error "clock arrivals: no rising arrival of $clock_name at [get_full_name $pin]: $text"
    }
    set instance [get_full_name [$pin instance]]
    set port [get_property $pin lib_pin_name]
    set gate [expr {[dict exists $gates $name] ? [dict get $gates $name] : "-"}]
    puts $out [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" $instance $port $kind $early $late $gate]
    if {$gate ne "-" && $kind eq "register"} {
        dict lappend group_early $gate $early
        dict lappend group_late $gate $late
    }
    incr written
}

# a register group, as its gate's output, at the mean arrival of its registers
foreach gate [dict keys $group_early] {
    set early [dict get $group_early $gate]
    set late [dict get $group_late $gate]
    puts $out [format "%s\tGCLK\tgroup\t%.3f\t%.3f\t-" $gate \
        [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]]
}
close $out
if {$written == 0} {
    error "clock arrivals: no sink of $clock_name"
}
file rename -force $::env(CHECK_OUT).new $::env(CHECK_OUT)
puts "clock arrivals: $written sinks of $clock_name written to $::env(CHECK_OUT)"
