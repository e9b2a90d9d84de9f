source flow/load.tcl

set functional_clocks {core_clk cvt_clk fh_clk}

proc driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return {}
}

proc is_register {inst} {
    regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]
}

# Input ports that reach a net through combinational cells; a clock gate
# passes only its clock.
set sources_of {}
proc net_sources {net} {
    global sources_of
    set name [$net getName]
    if {[dict exists $sources_of $name]} {
        return [dict get $sources_of $name]
    }
    dict set sources_of $name {}
    set found {}
    set source [driver $net]
    if {[lindex $source 0] eq "port"} {
        set found [list [lindex $source 1]]
    } elseif {[lindex $source 0] eq "pin"} {
        set inst [[lindex $source 1] getInst]
        set cell [[$inst getMaster] getName]
        if {[string match ICG* $cell]} {
            set inputs [list [$inst findITerm CLK]]
        } elseif {[is_register $inst]} {
            set inputs {}
        } else {
            set inputs [lmap iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set iterm } else continue
            }]
        }
        foreach iterm $inputs {
            if {[$iterm getNet] ne "NULL"} {
                lappend found {*}[net_sources [$iterm getNet]]
            }
        }
    }
    set found [lsort -unique $found]
    dict set sources_of $name $found
    return $found
}

# the register behind a net through buffers and inverters, or a port
proc data_source {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set source [driver $net]
        if {[lindex $source 0] ne "pin"} {
            return $source
        }
        set inst [[lindex $source 1] getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return [list inst $inst]
        }
        set net [[lindex [lmap i [$inst getITerms] {if {[$i isInputSignal]} {set i} else continue}] 0] getNet]
        if {$net eq "NULL"} {
            return {}
        }
    }
    return {}
}

# scan flops by clock domain
set flops {}
set domain_of {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    set domain {}
    if {$net ne "NULL"} {
        foreach port [net_sources $net] {
            if {$port in $functional_clocks} {
                lappend domain $port
            }
        }
    }
    if {[llength $domain] != 1} {
        error "scan stitch: [$inst getName] has clock sources {$domain}"
    }
    dict lappend flops $domain $inst
    dict set domain_of [$inst getName] $domain
}

# A first synchronizer stage takes its data straight from a register of
# another domain or from a reset port. A chain must not end on one: its
# output would feed scan_out with a possibly metastable value.
set first_stage {}
foreach inst [concat {*}[dict values $flops]] {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set source [data_source $net]
    if {[lindex $source 0] eq "port" && [string match *_rst_n [lindex $source 1]]} {
        dict set first_stage [$inst getName] 1
    } elseif {[lindex $source 0] eq "inst"} {
        set other [[lindex $source 1] getName]
        if {[dict exists $domain_of $other]
            && [dict get $domain_of $other] ne [dict get $domain_of [$inst getName]]} {
            dict set first_stage [$inst getName] 1
        }
    }
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# One strip of flops becomes one chain: down the west half of the strip and
# up the east half, so that both ends lie near the scan ports on the north
# edge.
proc strip_order {insts} {
    set placed [lmap inst $insts {list {*}[center $inst] $inst}]
    set placed [lsort -integer -index 0 $placed]
    set half [expr {[llength $placed] / 2}]
    set west [lsort -integer -decreasing -index 1 [lrange $placed 0 [expr {$half - 1}]]]
    set east [lsort -integer -increasing -index 1 [lrange $placed $half end]]
    lmap item [concat $west $east] {lindex $item 2}
}

proc split_strips {insts count} {
    set placed [lsort -integer -index 0 [lmap inst $insts {list {*}[center $inst] $inst}]]
    set total [llength $placed]
    set strips {}
    for {set i 0} {$i < $count} {incr i} {
        set from [expr {$i * $total / $count}]
        set to [expr {($i + 1) * $total / $count - 1}]
        lappend strips [lmap item [lrange $placed $from $to] {lindex $item 2}]
    }
    return $strips
}

set core_chains $::env(SCAN_CORE_CHAINS)
set chains {}
foreach strip [split_strips [dict get $flops core_clk] $core_chains] {
    lappend chains [strip_order $strip]
}
foreach domain {cvt_clk fh_clk} {
    if {![dict exists $flops $domain]} {
        error "scan stitch: no $domain registers"
    }
    lappend chains [strip_order [dict get $flops $domain]]
}
if {[llength $chains] != $::env(SCAN_CHAINS)} {
    error "scan stitch: [llength $chains] chains, $::env(SCAN_CHAINS) expected"
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

set report [open $::env(STAGE_DIR)/chains.rpt w]
puts $report [format "%-6s %-8s %7s  %s" chain clock length "first / last"]
set index 0
foreach chain $chains {
    # move a synchronizer stage away from the end of the chain
    for {set last [expr {[llength $chain] - 1}]} {$last > 0} {incr last -1} {
        if {![dict exists $first_stage [[lindex $chain $last] getName]]} {
            break
        }
    }
    if {$last != [llength $chain] - 1} {
        set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
    }

    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [output_net $inst QN]
    }

    # scan_out leaves its tie cell for the last flop of the chain
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        set loads [lmap i [$old getITerms] {if {[$i isInputSignal]} {set i} else continue}]
        if {![llength $loads] && ![llength [$old getBTerms]]} {
            foreach iterm [$old getITerms] {
                set tie [$iterm getInst]
                if {[string match TIE* [[$tie getMaster] getName]]} {
                    odb::dbInst_destroy $tie
                }
            }
            odb::dbNet_destroy $old
        }
    }
    $bterm connect $previous

    set domain [dict get $domain_of [[lindex $chain 0] getName]]
    puts $report [format "%-6d %-8s %7d  %s / %s" $index $domain [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}
close $report
puts "scan stitch: $index chains, [dict size $first_stage] synchronizer first stages kept off chain ends"

save_stage
