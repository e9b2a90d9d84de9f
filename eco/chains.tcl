source flow/load.tcl

# each chain traced from its scan_in port through buffers to scan_out, in
# the report format of the stitch stage
set clocks {}
set file [open $::env(ECO_BASE_CHAINS)]
gets $file
while {[gets $file line] >= 0} {
    dict set clocks [lindex $line 0] [lindex $line 1]
}
close $file

# the register or port behind a scan net, through buffers
proc scan_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match SDF* $cell]} {
            return [list flop [$inst getName]]
        }
        if {![regexp {^(BUF|HB|INV)} $cell]} {
            return [list cell [$inst getName]]
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

set next {}
set head {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set source [scan_source [[$inst findITerm SI] getNet]]
    switch [lindex $source 0] {
        port {
            dict set head [lindex $source 1] [$inst getName]
        }
        flop {
            if {[dict exists $next [lindex $source 1]]} {
                error "eco chains: [lindex $source 1] feeds two scan inputs"
            }
            dict set next [lindex $source 1] [$inst getName]
        }
        default {
            error "eco chains: the scan input of [$inst getName] comes from {$source}"
        }
    }
}

set report [open $::env(STAGE_DIR)/chains.rpt w]
puts $report [format "%-6s %-8s %7s  %s" chain clock length "first / last"]
foreach index [lsort -integer [dict keys $clocks]] {
    set port "scan_in\[$index\]"
    if {![dict exists $head $port]} {
        error "eco chains: no register takes $port"
    }
    set first [dict get $head $port]
    set chain [list $first]
    while {[dict exists $next [lindex $chain end]]} {
        lappend chain [dict get $next [lindex $chain end]]
    }
    set end [scan_source [[$block findBTerm "scan_out\[$index\]"] getNet]]
    if {$end ne [list flop [lindex $chain end]]} {
        error "eco chains: chain $index ends at [lindex $chain end], but scan_out\[$index\] comes from {$end}"
    }
    puts $report [format "%-6d %-8s %7d  %s / %s" $index [dict get $clocks $index] [llength $chain] \
        [lindex $chain 0] [lindex $chain end]]
}
close $report
