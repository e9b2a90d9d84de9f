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

# A sink's own clock cells, in sets that are swapped together. A group's
# buffers below its gate form one set, so that the whole group moves and
# the skew inside it stays.
proc own_clock_cells {pin} {
    set block [ord::get_db_block]
    set name [get_full_name [get_pins $pin]]
    set cut [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
    set sets {}
    if {[string match */GCLK $name]} {
        set below {}
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                lappend below [$iterm getInst]
            }
        }
        if {[llength $below]} {
            lappend sets $below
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
        lappend sets [list $driver]
        set net [$input getNet]
    }
    return $sets
}

proc swap_set {cells vt} {
    foreach inst $cells {
        regexp {^(.*)_(L|R|SL)$} [[$inst getMaster] getName] -> base
        replace_cell [$inst getName] ${base}_$vt
    }
}

# Swaps the sets one at a time, the best first, while that brings the sink
# nearer its target; returns the error left, the swaps and the cells swapped.
proc tune {pins sets target} {
    set db [ord::get_db]
    set error [expr {[group_arrival $pins] - $target}]
    set swaps 0
    set swapped {}
    while {abs($error) > $::env(OFFSET_TUNE_PS)} {
        set best ""
        foreach cells $sets {
            set masters [lmap inst $cells {[$inst getMaster] getName}]
            foreach vt {L R SL} {
                set twins [lmap master $masters {regsub {_(L|R|SL)$} $master _$vt}]
                if {$twins eq $masters || [lsearch -exact [lmap twin $twins {$db findMaster $twin}] NULL] >= 0} {
                    continue
                }

                # a twin without the clock arc passes no edge, and is not taken
                swap_set $cells $vt
                set trial [group_arrival $pins]
                foreach inst $cells master $masters {
                    replace_cell [$inst getName] $master
                }
                if {$trial eq ""} {
                    puts "eco: no clock edge with [[lindex $cells 0] getName] as $vt"
                    continue
                }
                set trial [expr {$trial - $target}]
                if {$best eq "" || abs($trial) < abs([lindex $best 2])} {
                    set best [list $cells $vt $trial]
                }
            }
        }
        if {$best eq "" || abs([lindex $best 2]) >= abs($error)} {
            break
        }
        lassign $best cells vt error
        swap_set $cells $vt
        lappend swapped {*}[lmap inst $cells {$inst getName}]
        incr swaps
    }
    return [list $error $swaps $swapped]
}

set held {}
set rewired {}
foreach {pin offset reason} $offsets {
    set pins [list $pin]
    if {[string match */GCLK $pin]} {
        set pins [scheduled_group_pins [list $pin $offset $reason]]
    }
    set target [expr {$nominal + $offset}]
    set arrival [group_arrival $pins]
    if {$arrival eq ""} {
        error "eco: no rising core_clk arrival at $pin"
    }
    set before [expr {$arrival - $target}]
    set sets [own_clock_cells $pin]
    if {![llength $sets]} {
        error "eco: $pin has no clock cell of its own"
    }
    lassign [tune $pins $sets $target] error swaps swapped
    lappend held {*}$swapped

    # A sink that the swaps leave late loses the delay buffer right above
    # its clock gate, where it has one, and is tuned again. The gate's clock
    # pin then joins the buffer's input net, which is routed again with the
    # touched nets.
    set gate ""
    if {[string match */GCLK $pin]} {
        set gate [$block findInst [string range $pin 0 end-5]]
    } else {
        foreach cells $sets {
            if {[string match ICG* [[[lindex $cells 0] getMaster] getName]]} {
                set gate [lindex $cells 0]
            }
        }
    }
    if {$error > $::env(OFFSET_TUNE_PS) && $gate ne ""} {
        set clock [$gate findITerm CLK]
        set net [$clock getNet]
        set driver [[$net getFirstOutput] getInst]
        if {[regexp {^(gate_delay|offset_buf)} [$driver getName]] && [llength [$net getITerms]] == 2} {
            set upper [[$driver findITerm A] getNet]
            $clock disconnect
            $clock connect $upper
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            lappend rewired $upper
            puts [format "eco: %s %+.1f ps off after %d swaps, delay buffer above its gate taken out" $pin $error $swaps]
            set sets [own_clock_cells $pin]
            lassign [tune $pins $sets $target] error more swapped
            incr swaps $more
            lappend held {*}$swapped
        }
    }
    puts [format "eco: %s %+.1f ps off its offset, %+.1f ps after %d swaps of %d sets of own clock cells" \
        $pin $before $error $swaps [llength $sets]]
}

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Leakage recovery: spare cells are left as placed (their threshold voltage
# is fixed by the plan, and a swap is no metal-only change). An SLVT cell goes to its RVT twin of the same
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
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master] || [string match spare_* [$inst getName]]} {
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
            && ![string match spare_* [$inst getName]] && [setup_slack $inst] >= $floor} {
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
    } elseif {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* $name]} {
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
foreach net $rewired {
    dict set nets [$net getName] $net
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

audit_spares
save_stage
write_verilog $reports/$::env(DESIGN).v
source flow/route_figures.tcl
