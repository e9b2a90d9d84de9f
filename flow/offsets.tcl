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
set step $::env(OFFSET_STEP_PS)
set sinks [lmap {pin offset reason} $offsets {set pin}]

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
set arrivals {}
foreach pin [all_registers -clock_pins -clock [get_clocks core_clk]] {
    if {[get_full_name $pin] ni $sinks} {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
}
set nominal [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "offsets: nominal core_clk arrival %.1f ps over %d registers" $nominal [llength $arrivals]]

set table [open $::env(OFFSETS_TABLE) w]
puts $table "instance\tpin\toffset_ps\treason"
foreach {pin offset reason} $offsets {
    if {abs($offset) > $window} {
        error "offsets: $pin is scheduled $offset ps from the mean, over $window"
    }
    set target [expr {$nominal + $offset}]

    # The sink's clock comes through cells of its own, its clock gate and
    # any buffer of the tree after it. The clock input of the first of them
    # is the tap that moves.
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

    # An early sink moves its tap to the net of the tree, at its own level or
    # above, that brings it closest to its target without being late; wire
    # from an upper buffer can cost more than the levels save.
    set nets [list [$tap getNet]]
    set net [$tap getNet]
    while {1} {
        set above [[$net getFirstOutput] getInst]
        set upper [clock_input $above]
        if {$upper eq "" || [[$above getMaster] getName] ni $::env(CTS_TREE_CELLS)} {
            break
        }
        set net [$upper getNet]
        lappend nets $net
    }
    set best ""
    set earliest ""
    foreach net $nets {
        $tap disconnect
        $tap connect $net
        set reached [arrival $pin]
        if {$earliest eq "" || $reached < [lindex $earliest 1]} {
            set earliest [list $net $reached]
        }
        if {$reached <= $target + $step / 2.0 && ($best eq "" || $reached > [lindex $best 1])} {
            set best [list $net $reached]
        }
    }
    if {$best eq ""} {
        error [format "offsets: %s reaches %.1f ps at the earliest, target %.1f" $pin [lindex $earliest 1] $target]
    }
    $tap disconnect
    $tap connect [lindex $best 0]

    # The clock mux above the root buffer cannot drive the long wires to early
    # taps within the clock slew limit (0.322 ns at the receive FIFO gates in
    # run final-03), so the taps that climb to its net share a root buffer of
    # their own, beside the mux. It makes them earlier, and the delay buffers
    # below take that back.
    set driver [[[lindex $best 0] getFirstOutput] getInst]
    if {[[$driver getMaster] getName] ni $::env(CTS_TREE_CELLS)} {
        set tap_pin "[[$tap getInst] getName]/[[$tap getMTerm] getName]"
        if {[info exists offset_branch]} {
            $tap disconnect
            $tap connect $offset_branch
        } else {
            insert_buffer -buffer_cell $::env(OFFSET_ROOT_BUFFER) -load_pins [get_pins $tap_pin] \
                -buffer_name offset_root -net_name offset_root_clk
            set offset_branch [$tap getNet]
            set root [[$offset_branch getFirstOutput] getInst]
            $root setLocation {*}[$driver getLocation]
        }
    }

    # A late sink, or an early one that the root buffer brought too far, gets
    # delay buffers ahead of its tap. One that would leave it later than it
    # was early is taken back.
    set added 0
    while {[set early [arrival $pin]] < $target - $step / 2.0} {
        set tap_pin "[[$tap getInst] getName]/[[$tap getMTerm] getName]"
        set above [$tap getNet]
        insert_buffer -buffer_cell $::env(OFFSET_BUFFER) -load_pins [get_pins $tap_pin] \
            -buffer_name offset_buf -net_name offset_clk
        if {[arrival $pin] - $target > $target - $early} {
            set branch [$tap getNet]
            set buffer [[$branch getFirstOutput] getInst]
            $tap disconnect
            $tap connect $above
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $branch
            break
        }
        incr added
        if {$added > 8} {
            error "offsets: $pin stays early after $added buffers"
        }
    }
    set reached [expr {[arrival $pin] - $nominal}]
    set cut [string last / $pin]
    puts $table [format "%s\t%s\t%+.0f\t%s" [string range $pin 0 [expr {$cut - 1}]] [string range $pin [expr {$cut + 1}] end] \
        $offset $reason]
    puts [format "offsets: %s at %+.1f ps from the mean, %+.0f scheduled" $pin $reached $offset]
}
close $table
puts "offsets: [expr {[llength $offsets] / 3}] sinks scheduled"

detailed_placement
save_stage
