source flow/load.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# Scheduled offsets as clock pin, offset in ps from the mean arrival of the
# unscheduled core_clk registers, and reason. The reasons quote the slacks
# of the run named in the clocking document's offset section.
source $::env(OFFSETS_FILE)

set window $::env(OFFSET_WINDOW_PS)
set sinks [concat [lmap {pin offset reason} $offsets {set pin}] [scheduled_group_pins $offsets]]

proc arrival {pin} {
    estimate_parasitics -placement
    get_property [get_pins $pin] arrival_max_rise
}

proc iterm_of {pin} {
    set block [ord::get_db_block]
    set name [get_full_name [get_pins $pin]]
    set cut [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
    $inst findITerm [string range $name [expr {$cut + 1}] end]
}

# the clock input of a cell that drives a clock net
proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
            return $iterm
        }
    }
    return ""
}

# mean arrival of the unscheduled core_clk registers
set sinks [lsort $sinks]
set arrivals {}
foreach pin [all_registers -clock_pins -clock [get_clocks core_clk]] {
    if {[lsearch -sorted -exact $sinks [get_full_name $pin]] < 0} {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
}
set nominal [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "offsets: nominal core_clk arrival %.1f ps over %d registers" $nominal [llength $arrivals]]

# The sink's clock comes through cells of its own, its clock gate and any
# buffer of the tree after it. The clock input of the first of them is the
# tap that moves.
proc own_tap {pin} {
    set tap ""
    set net [[iterm_of $pin] getNet]
    while {[llength [$net getITerms]] == 2 && [$net getFirstOutput] ne "NULL"} {
        set input [clock_input [[$net getFirstOutput] getInst]]
        if {$input eq ""} {
            break
        }
        set tap $input
        set net [$tap getNet]
    }
    if {$tap eq ""} {
        error "offsets: $pin has no clock cell of its own"
    }
    return $tap
}

foreach {pin offset reason} $offsets {
    if {abs($offset) > $window} {
        error "offsets: $pin is scheduled $offset ps from the mean, over $window"
    }
}

# The buffer that the tree builder put between an early macro's gate and
# its pin goes, since the gate drives the pin's 25 fF within the slew aim
# and the buffer cost about 20 ps.
set unbuffered 0
foreach {pin offset reason} $offsets {
    if {$offset >= 0 || [string match */GCLK $pin]} {
        continue
    }
    set sink [iterm_of $pin]
    set net [$sink getNet]
    set driver [[$net getFirstOutput] getInst]
    if {[regexp {^(BUF|HB)} [[$driver getMaster] getName]] && [llength [$net getITerms]] == 2} {
        set input [[$driver findITerm A] getNet]
        set gate [[$input getFirstOutput] getInst]
        if {[string match ICG* [[$gate getMaster] getName]] && [llength [$input getITerms]] == 2} {
            $sink disconnect
            $sink connect $input
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            incr unbuffered
        }
    }
}
puts "offsets: $unbuffered early macro gates drive their pins"

# Early macros leave the register tree for a branch of their own, which the
# tree builder buffers like the rest. The branch starts at a copy of the
# core_clk mux with the same inputs, so that it carries scan_clk in shift
# mode as the tree does, and it starts ahead of the tree's root buffer.
# Hung on the upper nets of the register tree instead, the long wires to
# the macros slowed every register below those nets: the mean arrival rose
# from 296 to 340 ps once extracted (run skew-02).
set early_taps {}
foreach {pin offset reason} $offsets {
    if {$offset < 0 && ![string match */GCLK $pin]} {
        lappend early_taps [own_tap $pin]
    }
}
if {[llength $early_taps]} {
    set mux [$block findInst $::env(CORE_CLOCK_MUX)]
    if {$mux eq "NULL"} {
        error "offsets: no clock mux $::env(CORE_CLOCK_MUX)"
    }
    set copy [odb::dbInst_create $block [$mux getMaster] offset_mux]
    set branch [odb::dbNet_create $block offset_clk_root]
    $branch setSigType CLOCK
    foreach iterm [$mux getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect $branch
        } else {
            [$copy findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    $copy setLocation {*}[$mux getLocation]
    $copy setPlacementStatus PLACED
    foreach tap $early_taps {
        $tap disconnect
        $tap connect $branch
    }
    clock_tree_synthesis \
        -clk_nets offset_clk_root \
        -buf_list $::env(CTS_BUFFERS) \
        -root_buf $::env(CTS_ROOT_BUFFER) \
        -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
        -max_skew $::env(CTS_MAX_SKEW) \
        -max_slew $::env(CTS_MAX_SLEW) \
        -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
        -apply_ndr none
    global_connect
    detailed_placement
    puts "offsets: [llength $early_taps] early sinks on a branch of their own from a copy of the clock mux"
}

set table [open $::env(OFFSETS_TABLE) w]
puts $table "instance\tpin\toffset_ps\treason"
foreach {pin offset reason} $offsets {
    set target [expr {$nominal + $offset}]
    set cut [string last / $pin]
    set row [format "%s\t%s\t%+.0f\t%s" [string range $pin 0 [expr {$cut - 1}]] [string range $pin [expr {$cut + 1}] end] \
        $offset $reason]

    # register groups were placed with the tree
    if {[string match */GCLK $pin]} {
        puts $table $row
        continue
    }
    set tap [own_tap $pin]

    if {[arrival $pin] > $target + $::env(OFFSET_TUNE_PS)} {
        puts [format "offsets: %s reaches %.1f ps at the earliest, %.1f ps after its target" $pin [arrival $pin] \
            [expr {[arrival $pin] - $target}]]
    }

    # A sink gets delay buffers ahead of its tap until it lands on its
    # target. One that would leave it more than OFFSET_TUNE_PS late is taken
    # back: once routed, early macros came out up to 19 ps later than
    # estimated (run skew-06), and tuning on the routed block can slow a sink
    # more than it can speed it.
    set added 0
    while {[set early [arrival $pin]] < $target - $::env(OFFSET_TUNE_PS)} {
        set tap_pin "[[$tap getInst] getName]/[[$tap getMTerm] getName]"
        set above [$tap getNet]
        insert_buffer -buffer_cell $::env(OFFSET_BUFFER) -load_pins [get_pins $tap_pin] \
            -buffer_name offset_buf -net_name offset_clk
        if {[arrival $pin] - $target > $::env(OFFSET_TUNE_PS)} {
            set branch [$tap getNet]
            set buffer [[$branch getFirstOutput] getInst]
            $tap disconnect
            $tap connect $above
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $branch
            break
        }
        incr added
        if {$added > 12} {
            error "offsets: $pin stays early after $added buffers"
        }
    }
    set reached [expr {[arrival $pin] - $nominal}]
    puts $table $row
    puts [format "offsets: %s at %+.1f ps from the mean, %+.0f scheduled, %d delay buffers" $pin $reached $offset $added]
}
close $table
puts "offsets: [expr {[llength $offsets] / 3}] sinks scheduled"

detailed_placement
save_stage
