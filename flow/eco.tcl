set timing_corners {SS FF}
source flow/load.tcl
read_modes

# Hold is repaired once more on the routed block, from extracted wires,
# since the margin that repair keeps before routing only covers part of
# the change that routing brings.
# The SPEF is read once for all scenes. Read per corner, the functional
# setup slack of a routed layout came out 29.7 ps against -14.7 ps for the
# same layout read once, and sign-off's -6.5 ps.
set reports $::env(STAGE_DIR)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $reports/extracted.spef
read_spef $reports/extracted.spef

# The scheduled offsets were set from estimated wires, and the extracted
# ones moved a receive FIFO read clock 16 ps earlier than its offset (run
# final-05). Each scheduled sink's own clock cells, from its clock pin up
# to the first net that it shares, are swapped to another threshold voltage
# of the same footprint, one at a time, while that brings the sink nearer
# its offset. Nothing moves and no wire changes. Arrivals are read as the
# offset table reads them: in functional mode at SS, midway between the
# early and the late arrival of the rising edge, against the mean of the
# core_clk sinks without an offset. The cells swapped here are held out of
# the threshold voltage recovery below.
proc mid_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene SS_func -digits 3 [get_pins $pin]]
    set head "(core_clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}
source $::env(OFFSETS_FILE)
set scheduled [lsort [concat [lmap {pin offset reason} $offsets {set pin}] [scheduled_group_pins $offsets]]]
set sinks [all_registers -clock_pins -clock [get_clocks core_clk]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                if {[sta::is_clock $pin]} {
                    lappend sinks $pin
                }
            }
        }
    }
}
set arrivals {}
foreach pin [lsort -unique $sinks] {
    if {[lsearch -sorted -exact $scheduled [get_full_name $pin]] < 0} {
        with_output_to_variable text [list report_arrival -scene SS_func -digits 3 $pin]
        if {[string first "(core_clk ^) r " $text] >= 0} {
            lappend arrivals [mid_arrival $pin]
        }
    }
}
set nominal [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "eco: mean core_clk arrival %.1f ps at SS over %d unscheduled sinks" $nominal [llength $arrivals]]

# A register group is read as the mean of its registers, and its own
# clock cells are those above its gate and the buffers that its gate drives.
proc group_arrival {pins} {
    set arrivals {}
    foreach pin $pins {
        set arrival [mid_arrival $pin]
        if {$arrival eq ""} {
            return ""
        }
        lappend arrivals $arrival
    }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

proc own_clock_cells {pin} {
    set block [ord::get_db_block]
    set name [get_full_name [get_pins $pin]]
    set cut [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
    set cells {}
    if {[string match */GCLK $name]} {
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                lappend cells [$iterm getInst]
            }
        }
        set net [[$inst findITerm CLK] getNet]
    } else {
        set net [[$inst findITerm [string range $name [expr {$cut + 1}] end]] getNet]
    }
    while {[llength [$net getITerms]] == 2 && [$net getFirstOutput] ne "NULL"} {
        set driver [[$net getFirstOutput] getInst]
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
                set input $iterm
            }
        }
        if {$input eq ""} {
            break
        }
        lappend cells $driver
        set net [$input getNet]
    }
    return $cells
}

set held {}
set db [ord::get_db]
foreach {pin offset reason} $offsets {
    set pins [list $pin]
    if {[string match */GCLK $pin]} {
        set pins [scheduled_group_pins [list $pin $offset $reason]]
    }
    set arrival [group_arrival $pins]
    if {$arrival eq ""} {
        error "eco: no rising core_clk arrival at $pin"
    }
    set error [expr {$arrival - $nominal - $offset}]
    set before $error
    set cells [own_clock_cells $pin]
    if {![llength $cells]} {
        error "eco: $pin has no clock cell of its own"
    }
    set swaps 0
    while {abs($error) > $::env(OFFSET_TUNE_PS)} {
        set best ""
        foreach inst $cells {
            set master [[$inst getMaster] getName]
            if {![regexp {^(.*)_(L|R|SL)$} $master -> base vt]} {
                continue
            }
            foreach other {L R SL} {
                if {$other eq $vt || [$db findMaster ${base}_$other] eq "NULL"} {
                    continue
                }
                # a twin without the clock arc passes no edge, and is not taken
                replace_cell [$inst getName] ${base}_$other
                set trial [group_arrival $pins]
                replace_cell [$inst getName] $master
                if {$trial eq ""} {
                    puts "eco: $pin gets no clock edge with [$inst getName] as ${base}_$other"
                    continue
                }
                set trial [expr {$trial - $nominal - $offset}]
                if {$best eq "" || abs($trial) < abs([lindex $best 2])} {
                    set best [list $inst ${base}_$other $trial]
                }
            }
        }
        if {$best eq "" || abs([lindex $best 2]) >= abs($error)} {
            break
        }
        lassign $best inst master error
        replace_cell [$inst getName] $master
        lappend held [$inst getName]
        incr swaps
    }
    puts [format "eco: %s %+.1f ps off its offset, %+.1f ps after %d swaps of %d own clock cells" \
        $pin $before $error $swaps [llength $cells]]
}

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Leakage recovery: an SLVT cell goes to its RVT twin of the same
# footprint where its worst setup slack stays at least
# VT_RECOVERY_MARGIN_PS, else to its LVT twin under the same rule, else
# stays. The cells are taken in bands of falling slack. A band is swapped
# at once and timed, and the swapped cells whose slack fell under the
# margin go back, until none does; so cells that share a path share its
# slack, without timing the block once a cell.
proc setup_slack {inst} {
    set slack 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set value [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
            if {$value ne ""} {
                set slack [expr {min($slack, $value)}]
            }
        }
    }
    return $slack
}

proc recover {candidates vt margin} {
    set swapped {}
    foreach inst $candidates {
        set master [[$inst getMaster] getName]
        replace_cell [$inst getName] [regsub {_SL$} $master _$vt]
        lappend swapped [list $inst $master]
    }
    while {[llength $swapped]} {
        set short {}
        set kept {}
        foreach entry $swapped {
            if {[setup_slack [lindex $entry 0]] < $margin} {
                lappend short $entry
            } else {
                lappend kept $entry
            }
        }
        if {![llength $short]} {
            break
        }
        foreach entry $short {
            lassign $entry inst master
            replace_cell [$inst getName] $master
        }
        set swapped $kept
    }
    return [lmap entry $swapped {lindex $entry 0}]
}

set margin $::env(VT_RECOVERY_MARGIN_PS)
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} {
        continue
    }
    incr cells
    incr slvt [string match *_SL $master]
}
set moved [dict create R 0 L 0]
foreach floor [list 100 60 40 $margin] {
    set band {}
    foreach inst [$block getInsts] {
        if {[string match *_SL [[$inst getMaster] getName]] && [$inst getName] ni $held
            && [setup_slack $inst] >= $floor} {
            lappend band $inst
        }
    }
    foreach vt {R L} {
        set done [dict create]
        foreach inst [recover $band $vt $margin] {
            dict set done [$inst getName] 1
        }
        dict incr moved $vt [dict size $done]
        set band [lmap inst $band {expr {[dict exists $done [$inst getName]] ? [continue] : $inst}}]
    }
}
set left [expr {$slvt - [dict get $moved R] - [dict get $moved L]}]
puts [format "eco: %d SLVT cells to RVT and %d to LVT with %g ps of setup slack kept, %d SLVT of %d cells left (%.2f%%)" \
    [dict get $moved R] [dict get $moved L] $margin $left $cells [expr {100.0 * $left / $cells}]]

# Setup paths that routing left short are sized or buffered in place; no
# other cell moves.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves


# Only new and resized cells move; the rest keep their places and wires.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
global_connect
puts "eco: [llength $changed] cells added or resized, [dict size $nets] nets routed again"

detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DRT_END_ITERATION) \
    -output_drc $reports/drc.rpt \
    -verbose 1

save_stage
write_verilog $reports/$::env(DESIGN).v
source flow/route_figures.tcl
