source flow/load.tcl
read_sdc $::env(SDC_FUNC)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# the net behind each clock mux
proc mux_output {port} {
    set block [ord::get_db_block]
    set iterms [[[$block findBTerm $port] getNet] getITerms]
    set mux [[lindex $iterms 0] getInst]
    foreach iterm [$mux getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "cts: no clock mux behind $port"
}

# Every macro clock pin gets a leaf cell of its own beside the pin, whose
# input is a sink of the register tree: its clock gate where it has one,
# else a buffer. Left on the clock net, the macros would get a tree of their
# own that arrives far from the registers'.
set macro_buffer $::env(CTS_MACRO_BUFFER)
set macro_leaves {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {![sta::is_clock $pin] && [[$iterm getMTerm] getName] ni {clk rclk wclk}} {
            continue
        }
        set box [$iterm getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set box [$inst getBBox]
        set x [expr {[$inst getOrient] eq "MY" ? [$box xMax] / double($dbu) + 1.0 : [$box xMin] / double($dbu) - 1.5}]
        set driver [[[$iterm getNet] getFirstOutput] getInst]
        if {[string match ICG* [[$driver getMaster] getName]] && [llength [[$iterm getNet] getITerms]] == 2} {
            $driver setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            lappend macro_leaves $driver
            continue
        }
        set buffer [insert_buffer -buffer_cell $macro_buffer -load_pins $pin -location [list $x $y] \
            -buffer_name macro_clk_buf -net_name macro_clk]
        lappend macro_leaves $buffer
    }
}
set_dont_touch $macro_leaves
puts "cts: [llength $macro_leaves] macro clock pins on leaf cells of their own"

# Registers behind a clock gate get a tree of their own below it, which the
# builder balances against the rest.
set gated_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || $inst in $macro_leaves} {
        continue
    }
    set gclk [$inst findITerm GCLK]
    if {[$gclk getNet] ne "NULL"} {
        lappend gated_nets [[$gclk getNet] getName]
    }
}
puts "cts: [llength $gated_nets] gated register groups"

# Trees start at the clock ports and run through the muxes and the register
# groups' gates, which the builder balances against the ungated registers
# and copies where a group is spread (-clone_clock_gates). Given only the
# nets behind the muxes, it left each gated group 40 to 200 ps late, even
# with its gate moved to the root. scan_clk takes the same trees in shift
# mode. Each mux moves next to its clock port: placement leaves all three
# together, and the unbuffered wire from a far port cost 120 ps of insertion.
set core [$block getCoreArea]
set clock_nets {}
set clock_muxes {}
foreach port {core_clk cvt_clk fh_clk} {
    set net [mux_output $port]
    set mux [[$net getFirstOutput] getInst]
    set pin_box [[$block findBTerm $port] getBBox]
    set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [[$mux getMaster] getWidth])}]
    set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [[$mux getMaster] getHeight])}]
    $mux setLocation $x $y
    regsub {_75t_[A-Z]+$} [[$mux getMaster] getName] _75t_L lvt
    $mux swapMaster [[ord::get_db] findMaster $lvt]
    lappend clock_nets [$net getName]
    lappend clock_muxes $mux
}
# The muxes are kept whole: copies of them split each tree behind its own
# root, which the delay of the short trees below cannot follow.
set_dont_touch $clock_muxes
detailed_placement
clock_tree_synthesis \
    -buf_list $::env(CTS_BUFFERS) \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -max_skew $::env(CTS_MAX_SKEW) \
    -max_slew $::env(CTS_MAX_SLEW) \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
    -apply_ndr none \
    -clone_clock_gates
unset_dont_touch $macro_leaves
unset_dont_touch $clock_muxes

# Each gate's clock input then climbs the tree, a level at a time, until
# the mean arrival of its registers comes within half a delay step of the
# ungated mean, or of its scheduled offset from that mean, and takes delay
# buffers where a level overshoots or the group is scheduled late.
source $::env(OFFSETS_FILE)
set scheduled [dict create]
foreach {pin offset reason} $offsets {
    if {[string match */GCLK $pin]} {
        dict set scheduled [string range $pin 0 end-5] $offset
    }
}

proc mean_of {pins} {
    estimate_parasitics -placement
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

set_propagated_clock [all_clocks]
set gated {}
set gated_pins {}
foreach name $gated_nets {
    set net [$block findNet $name]
    set gate [[$net getFirstOutput] getInst]
    set pins [lmap iterm [registers_below $net] {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    lappend gated $gate $pins
    lappend gated_pins {*}[lmap pin $pins {get_full_name $pin}]
}
set ungated {}
foreach pin [all_registers -clock_pins -clock [get_clocks core_clk]] {
    if {[get_full_name $pin] ni $gated_pins} {
        lappend ungated $pin
    }
}
set nominal [mean_of $ungated]
set step $::env(CTS_DELAY_STEP_PS)
set placed 0
foreach {gate pins} $gated {
    set offset 0.0
    if {[dict exists $scheduled [$gate getName]]} {
        set offset [dict get $scheduled [$gate getName]]
        incr placed
    }
    set target [expr {$nominal + $offset}]
    set tap [$gate findITerm CLK]
    set moves 0
    set delayed 0
    set late_bound [expr {$offset != 0 ? $::env(OFFSET_TUNE_PS) : $step / 2.0}]
    while {[incr moves] < 16} {
        set mean [mean_of $pins]
        if {$mean > $target + $late_bound && !$delayed} {
            set above [[[$tap getNet] getFirstOutput] getInst]
            set input [$above findITerm A]
            if {$input eq "NULL" || ![regexp {^(BUF|HB)} [[$above getMaster] getName]]} {
                break
            }
            set upper [$input getNet]
            $tap disconnect
            $tap connect $upper
        } elseif {$mean < $target - $step / 2.0} {
            set above [$tap getNet]
            insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -load_pins [get_pins [$gate getName]/CLK] \
                -buffer_name gate_delay -net_name gate_clk
            set delayed 1

            # A buffer that leaves the group further from its target than it
            # was is taken back. A scheduled group is left at most
            # OFFSET_TUNE_PS late, by a climb or by taking its last buffer
            # back: once routed, gated groups came out up to 33 ps later
            # against the mean than estimated (run skew-05), and tuning on
            # the routed block can slow a group more than it can speed it.
            set over [expr {[mean_of $pins] - $target}]
            if {$over > $target - $mean || ($offset != 0 && $over > $::env(OFFSET_TUNE_PS))} {
                set branch [$tap getNet]
                set buffer [[$branch getFirstOutput] getInst]
                $tap disconnect
                $tap connect $above
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $branch
                break
            }
        } else {
            break
        }
    }
    puts [format "cts: %s, %d registers at %+.1f ps from the ungated mean of %.1f, offset %+.0f" [$gate getName] \
        [llength $pins] [expr {[mean_of $pins] - $nominal}] $nominal $offset]
}
if {$placed != [dict size $scheduled]} {
    error "cts: [dict size $scheduled] register groups are scheduled, $placed of them found"
}

# In shift mode scan_clk drives all three trees, so the two short trees are
# delayed at their roots to the mean insertion of core_clk. Their skew to it
# would otherwise be hold to repair on every crossing and port in shift.
proc mean_arrival {clock} {
    estimate_parasitics -placement
    set arrivals [lmap pin [all_registers -clock_pins -clock $clock] {get_property $pin arrival_max_rise}]
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}
set target [mean_arrival core_clk]
foreach {port net} [list cvt_clk [lindex $clock_nets 1] fh_clk [lindex $clock_nets 2]] {
    set added 0
    while {[mean_arrival $port] < $target - $::env(CTS_DELAY_STEP_PS) / 2.0} {
        insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -net $net \
            -buffer_name ${port}_delay -net_name ${port}_root
        incr added
    }
    puts [format "cts: %s %d root buffers, mean insertion %.1f against %.1f" $port $added [mean_arrival $port] $target]
}

# shift mode drives scan_clk into all three muxes
insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net scan_clk -buffer_name scan_clk_buf -net_name scan_clock

detailed_placement
check_placement -verbose

# The spare flops are sinks of the core_clk tree now, and dont_touch from
# here on, like the other spares since flow/spares.tcl; set before the tree,
# it stops the builder, which reconnects their clock pins.
set spare_flops {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend spare_flops [$inst getName]
    }
}
puts "cts: [llength $spare_flops] spare flops dont_touch"
audit_spares

# tree reports at the slow corner
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set reports $::env(STAGE_DIR)
report_cts -out_file $reports/cts.rpt
report_clock_latency > $reports/clock.rpt
report_clock_skew >> $reports/clock.rpt
report_clock_skew -hold >> $reports/clock.rpt
report_tns > $reports/summary.rpt
report_wns >> $reports/summary.rpt
report_worst_slack -max >> $reports/summary.rpt
report_worst_slack -min >> $reports/summary.rpt
report_design_area >> $reports/summary.rpt

save_stage
