source flow/load.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# Scheduled offsets as instance, pin, offset in ps and reason. The matrix
# banks of u_rls and the registers on either side of its accumulator were
# timed first: with the present RLS engine every path through them meets
# setup by 46 ps or more and hold by 20 ps or more after global routing, so
# no sink is scheduled away from the tree's mean.
set offsets {}

set window $::env(OFFSET_WINDOW_PS)
set table [open $::env(OFFSETS_TABLE) w]
puts $table "instance\tpin\toffset_ps\treason"

proc arrival {pin} {
    estimate_parasitics -placement
    get_property [get_pins $pin] arrival_max_rise
}

foreach {instance pin offset reason} $offsets {
    if {abs($offset) > $window} {
        error "offsets: $instance/$pin is scheduled $offset ps from the tree, over $window"
    }
    set sink "$instance/$pin"
    set clock [get_clocks -of_objects [get_pins $sink]]
    set arrivals [lmap register [all_registers -clock_pins -clock $clock] {get_property $register arrival_max_rise}]
    set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $offset}]
    set iterm [[$block findInst $instance] findITerm $pin]

    # A late sink gets buffers on its own branch of the leaf net, one at a
    # time, until it arrives within half a buffer of its target.
    set step $::env(OFFSET_STEP_PS)
    while {[arrival $sink] < $target - $step / 2} {
        insert_buffer -buffer_cell $::env(OFFSET_BUFFER) -load_pins [get_pins $sink] \
            -buffer_name offset_buf -net_name offset_clk
    }

    # An early sink moves up the tree, to the net that drives its leaf buffer.
    while {[arrival $sink] > $target + $step / 2} {
        set driver [[[$iterm getNet] getFirstOutput] getInst]
        set input [lindex [lmap term [$driver getITerms] {if {[$term isInputSignal]} {set term} else continue}] 0]
        set upper [$input getNet]
        $iterm disconnect
        $iterm connect $upper
    }
    puts $table "$instance\t$pin\t$offset\t$reason"
    puts [format "offsets: %s at %+.1f ps from the mean, %+.1f scheduled" $sink \
        [expr {[arrival $sink] - $target + $offset}] $offset]
}
close $table
puts "offsets: [expr {[llength $offsets] / 4}] sinks scheduled"

detailed_placement
save_stage
