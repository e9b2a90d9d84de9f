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
set scheduled [lmap {pin offset reason} $offsets {set pin}]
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
    if {[get_full_name $pin] ni $scheduled} {
        with_output_to_variable text [list report_arrival -scene SS_func -digits 3 $pin]
        if {[string first "(core_clk ^) r " $text] >= 0} {
            lappend arrivals [mid_arrival $pin]
        }
    }
}
set nominal [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "eco: mean core_clk arrival %.1f ps at SS over %d unscheduled sinks" $nominal [llength $arrivals]]

proc own_clock_cells {pin} {
    set block [ord::get_db_block]
    set name [get_full_name [get_pins $pin]]
    set cut [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
    set net [[$inst findITerm [string range $name [expr {$cut + 1}] end]] getNet]
    set cells {}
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
    set arrival [mid_arrival $pin]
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
                set trial [mid_arrival $pin]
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

# The specification allows at most SLVT_PCT of the cells in SLVT, and repair
# ran over it once the netlist shrank (28.19% in run final-04). SLVT cells go
# to their RVT twin of the same footprint, the most slack first, until the
# share is two points under the limit. The pin slacks read here are not the
# functional mode's alone, so the setup repair below takes back the cells of
# paths that the swap made short.
set cells {}
set slvt {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} {
        continue
    }
    lappend cells $inst
    if {[string match *_SL $master] && [$inst getName] ni $held} {
        set slack 1e9
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
                set slack [expr {min($slack, [get_property $pin slack_max])}]
            }
        }
        if {$slack > $::env(VT_RECOVERY_SLACK_PS)} {
            lappend slvt [list $inst $slack]
        }
    }
}
set allowed [expr {int(floor(($::env(SLVT_PCT) - 2.0) / 100.0 * [llength $cells]))}]
set excess [expr {[llength [lsearch -all -glob [lmap inst $cells {[$inst getMaster] getName}] *_SL]] - $allowed}]
set swapped 0
foreach entry [lsort -real -decreasing -index 1 $slvt] {
    if {$swapped >= $excess} {
        break
    }
    set inst [lindex $entry 0]
    set twin [regsub {_SL$} [[$inst getMaster] getName] _R]
    replace_cell [$inst getName] $twin
    incr swapped
}
puts "eco: $swapped SLVT cells with over $::env(VT_RECOVERY_SLACK_PS) ps of setup slack now RVT, $excess over the share"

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
