source flow/load.tcl

# Synthesis keeps only register names, so each other cell is counted in the
# unit of the register whose input cone reaches it first, walking back from
# every register and macro input. What no cone reaches (clock tree, ties,
# port buffers) counts as top.
proc unit_of {name} {
    set unit [lindex [split $name .] 0]
    expr {[string match u_* $unit] ? $unit : "top"}
}
set owner [dict create]
set queue {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} {
        dict set owner [$inst getName] [unit_of [$inst getName]]
        lappend queue $inst
    }
}
while {[llength $queue]} {
    set next {}
    foreach inst $queue {
        set unit [dict get $owner [$inst getName]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} {
                continue
            }
            if {[[$iterm getMTerm] getName] in {CLK clk rclk wclk}} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set source [$driver getInst]
            if {![dict exists $owner [$source getName]]} {
                dict set owner [$source getName] $unit
                lappend next $source
            }
        }
    }
    set queue $next
}

# cells by unit and threshold voltage
set counts [dict create]
set slvt {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    if {![regexp {_75t_(L|R|SL)$} $master -> vt]} {
        error "vt mix: $master has no threshold voltage in its name"
    }
    set unit [expr {[dict exists $owner [$inst getName]] ? [dict get $owner [$inst getName]] : "top"}]
    dict incr counts "$unit $vt"
    dict incr counts "all $vt"
    if {$vt eq "SL"} {
        lappend slvt $inst
    }
}
set units [lsort -unique [lmap key [dict keys $counts] {lindex $key 0}]]
set out [open $::env(VT_MIX) w]
puts $out "unit\tLVT\tRVT\tSLVT\tSLVT_pct"
foreach unit $units {
    set row [lmap vt {L R SL} {expr {[dict exists $counts "$unit $vt"] ? [dict get $counts "$unit $vt"] : 0}}]
    set total [tcl::mathop::+ {*}$row]
    puts $out [join [concat $unit $row [format %.2f [expr {100.0 * [lindex $row 2] / $total}]]] \t]
}
close $out

# setup slack of the SLVT cells at SS, where the stage has a routed layout
if {$::env(VT_PARASITICS) eq ""} {
    exit
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $::env(VT_PARASITICS)
set edges {0 10 20 50 100 200}
set labels [list "under 0"]
foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    lappend labels "$low to $high"
}
lappend labels "over 200"
set histogram [dict create]
foreach label $labels {
    dict set histogram $label 0
}
foreach inst $slvt {
    set slack 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set value [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
            if {$value ne ""} {
                set slack [expr {min($slack, $value)}]
            }
        }
    }
    set index 0
    while {$index < [llength $edges] && $slack >= [lindex $edges $index]} {
        incr index
    }
    dict incr histogram [lindex $labels $index]
}
set out [open $::env(VT_MIX) a]
puts $out "\nSLVT cells by setup slack at SS (ps)"
dict for {label count} $histogram {
    puts $out "$label\t$count"
}
close $out
