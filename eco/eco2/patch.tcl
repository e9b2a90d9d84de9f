# ECO 2's patch on the routed block of release 1.4: the cells of the cone
# (eco/eco2/cone.py) are created on the nets that the block has, the listed
# input pins move onto the cone's outputs, the cells that then drive nothing
# are removed, and the new cells are placed, legalized with every start cell
# locked, and routed with the rest of the wiring left as it is.
source flow/load.tcl
source $::env(ECO_CONE)

set db [ord::get_db]
set prefix $::env(ECO_PREFIX)
set report [open $::env(STAGE_DIR)/patch.rpt w]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
remove_fillers

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the database keeps the brackets of flat register names escaped
proc db_name {name} {
    string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]
}

proc find_iterm {instance pin} {
    set inst [[ord::get_db_block] findInst [db_name $instance]]
    if {$inst eq "NULL"} {
        error "eco2: no instance $instance in the block"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco2: $instance has no pin $pin"
    }
    return $iterm
}

# the module's input ports: the nets now on the named pins
set net_of {}
foreach {port instance pin} $eco_inputs {
    set net [[find_iterm $instance $pin] getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
        error "eco2: $instance/$pin, the net of $port, has no signal net"
    }
    dict set net_of $port $net
}
proc block_net {name} {
    global net_of block prefix
    if {![dict exists $net_of $name]} {
        set net [odb::dbNet_create $block [db_name ${prefix}net_$name]]
        if {$net eq "NULL"} {
            error "eco2: net ${prefix}net_$name exists already"
        }
        dict set net_of $name $net
    }
    dict get $net_of $name
}

# Tapped inputs: a buffer of the patch's own beside the driver of the net, so
# that a net on a path short of slack takes one short branch and the cone's
# wiring hangs on the buffer.
set created {}
set taps {}
foreach port $eco_taps {
    set net [dict get $net_of $port]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "eco2: the net of $port, which is tapped, has no driver"
    }
    set tap_name [db_name "${prefix}tap_$port"]
    set inst [odb::dbInst_create $block [$db findMaster $::env(ECO_TAP_CELL)] $tap_name]
    if {$inst eq "NULL"} {
        error "eco2: instance $tap_name exists already"
    }
    [$inst findITerm A] connect $net
    set tapped [odb::dbNet_create $block [db_name "${prefix}net_tap_$port"]]
    if {$tapped eq "NULL"} {
        error "eco2: net ${prefix}net_tap_$port exists already"
    }
    [$inst findITerm Y] connect $tapped
    dict set net_of $port $tapped
    dict set taps [$inst getName] [$driver getInst]
    lappend created $inst
}

# cone cells
foreach {name cell connections} $eco_cells {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        error "eco2: no master $cell"
    }
    set inst [odb::dbInst_create $block $master [db_name $prefix$name]]
    if {$inst eq "NULL"} {
        error "eco2: instance $prefix$name exists already"
    }
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect [block_net $net]
    }
    lappend created $inst
}

# the listed pins onto the cone's outputs; the nets that they leave are swept below
set old_nets {}
set moved_report {}
foreach {instance pin port} $eco_moves {
    set iterm [find_iterm $instance $pin]
    if {![$iterm isInputSignal]} {
        error "eco2: $instance/$pin is not an input pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend old_nets [$old getName]
        $iterm disconnect
    }
    $iterm connect [block_net $port]
    lappend moved_report [list $instance $pin [expr {$old eq "NULL" ? "-" : [$old getName]}] [[block_net $port] getName]]
}

# sweep the cells that no longer drive anything, back to registers, clock
# gates, taps and macros
set removed {}
set touched {}
set work $old_nets
while {[llength $work]} {
    set net [$block findNet [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} {
        continue
    }
    set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    if {[llength $loads]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF|ICG|TAP)} $cell] || [[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL" && ![$input isSpecial]} {
                lappend work [$input getName]
                dict set touched [$input getName] 1
            }
        }
        lappend removed [list [$inst getName] $cell]
        odb::dbInst_destroy $inst
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}

# Places. Each new cell starts at the mean place of the cells on its nets,
# and is then moved, 20 rounds, to the mean of one point for each of its
# nets: on a net that the patch made, the other cells on it; on a net that
# the block already had, the pin of it nearest to the cell. New logic thus
# sits beside the pins that it drives, where its input nets already run,
# and adds short branches to those nets rather than long ones.
set new_names [dict create]
foreach inst $created {
    dict set new_names [$inst getName] 1
}
set new_nets [dict create]
foreach {name net} $net_of {
    if {[string match "${prefix}net_*" [$net getName]]} {
        dict set new_nets [$net getName] 1
    }
}
proc spot {inst} {
    global place
    if {[dict exists $place [$inst getName]]} {
        return [dict get $place [$inst getName]]
    }
    return [center $inst]
}
proc signal_nets {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
            lappend found $net
        }
    }
    return $found
}
set place [dict create]
dict for {name driver} $taps {
    dict set place $name [center $driver]
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $created {
        if {[dict exists $taps [$inst getName]]} {
            continue
        }
        set xs {}
        set ys {}
        foreach net [signal_nets $inst] {
            if {[llength [$net getITerms]] > 40} {
                continue
            }
            foreach other [$net getITerms] {
                set other [$other getInst]
                if {$other eq $inst} {
                    continue
                }
                if {[dict exists $new_names [$other getName]]} {
                    if {![dict exists $place [$other getName]]} {
                        continue
                    }
                    lassign [dict get $place [$other getName]] x y
                } else {
                    lassign [center $other] x y
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            dict set place [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
}
foreach inst $created {
    if {![dict exists $place [$inst getName]]} {
        error "eco2: no neighbour places [$inst getName]"
    }
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $created {
        if {[dict exists $taps [$inst getName]]} {
            continue
        }
        lassign [dict get $place [$inst getName]] cx cy
        set xs {}
        set ys {}
        foreach net [signal_nets $inst] {
            if {[dict exists $new_nets [$net getName]]} {
                foreach other [$net getITerms] {
                    if {[$other getInst] ne $inst} {
                        lassign [spot [$other getInst]] x y
                        lappend xs $x
                        lappend ys $y
                    }
                }
            } else {
                set best ""
                foreach other [$net getITerms] {
                    set other [$other getInst]
                    if {$other eq $inst || [dict exists $new_names [$other getName]]} {
                        continue
                    }
                    lassign [center $other] x y
                    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $x $y]
                    }
                }
                if {$best ne ""} {
                    lappend xs [lindex $best 1]
                    lappend ys [lindex $best 2]
                }
            }
        }
        if {[llength $xs]} {
            dict set place [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
}
foreach inst $created {
    lassign [dict get $place [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# legal places for the new cells alone
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# nets whose wiring has to be redone, routed with the rest left as it is
set nets {}
foreach inst $created {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] 1
        }
    }
}
foreach name [concat [dict keys $touched] $old_nets] {
    if {[$block findNet $name] ne "NULL"} {
        dict set nets $name 1
    }
}
foreach name [dict keys $nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
global_connect
set file [open $::env(STAGE_DIR)/created.txt w]
puts $file [join [lsort [lmap inst $created {$inst getName}]] \n]
close $file
set file [open $::env(STAGE_DIR)/nets.txt w]
puts $file [join [lsort [dict keys $nets]] \n]
close $file

set moved 0
foreach inst $created {
    lassign [dict get $place [$inst getName]] x y
    lassign [center $inst] nx ny
    set moved [expr {max($moved, abs($nx - $x) + abs($ny - $y))}]
}

puts $report "added\t[llength $created]"
puts $report "removed\t[llength $removed]"
puts $report "nets\t[dict size $nets]"
puts $report [format "largest legalizing move\t%.2f um" [expr {$moved / double($dbu)}]]
foreach entry $moved_report {
    puts $report "moved\t[join $entry \t]"
}
foreach entry [lsort -index 0 $removed] {
    puts $report "removed\t[join $entry \t]"
}
close $report
puts "eco2: [llength $created] cells added, [llength $removed] removed, [dict size $nets] nets to route again"

detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DRT_END_ITERATION) \
    -output_drc $::env(STAGE_DIR)/drc.rpt \
    -verbose 1

save_stage
