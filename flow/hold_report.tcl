source flow/load.tcl

# Hold buffers by the class of the endpoint that their chain feeds. A chain
# is followed through further hold buffers to the first other cell.
set prefix $::env(HOLD_PREFIX)

proc hold_cell {inst} {
    global prefix
    string match "${prefix}*" [$inst getName]
}

proc endpoint_class {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return macro_input
    }
    if {[regexp {^SDF} [$master getName]] && $pin eq "SI"} {
        return scan_in
    }
    if {[regexp {^(SDF|DFF)} [$master getName]] && [regexp {_sync\.} [$inst getName]]} {
        return synchronizer
    }
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
        return register_data
    }
    if {[regexp {^ICG} [$master getName]]} {
        return clock_gate
    }
    return other_logic
}

proc loads_of {inst} {
    set loads {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                lappend loads $load
            }
        }
        foreach bterm [$net getBTerms] {
            lappend loads $bterm
        }
    }
    return $loads
}

# every hold buffer, with the classes that its chain ends in
set count [dict create]
set area [dict create]
set buffers 0
foreach inst [$block getInsts] {
    if {![hold_cell $inst]} {
        continue
    }
    incr buffers
    set master [$inst getMaster]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set classes {}
    set front [list $inst]
    set seen 0
    while {[llength $front] && $seen < 64} {
        set next {}
        foreach current $front {
            foreach load [loads_of $current] {
                if {[string match *dbBTerm* $load]} {
                    lappend classes output_port
                } elseif {[hold_cell [$load getInst]]} {
                    lappend next [$load getInst]
                } else {
                    lappend classes [endpoint_class $load]
                }
            }
        }
        set front $next
        incr seen
    }
    set classes [lsort -unique $classes]
    set class [expr {[llength $classes] == 1 ? [lindex $classes 0] : [llength $classes] ? "mixed" : "unloaded"}]
    dict incr count $class
    dict set area $class [expr {[dict exists $area $class] ? [dict get $area $class] + $cell_area : $cell_area}]
}

set out [open $::env(HOLD_REPORT) w]
puts $out "class\tbuffers\tarea_um2"
foreach class [lsort [dict keys $count]] {
    puts $out [format "%s\t%d\t%.2f" $class [dict get $count $class] [dict get $area $class]]
}
close $out
puts "hold report: $buffers buffers named ${prefix}*"
