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

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [db_name "$::prefix[$inst getName]_$pin"]]
        $iterm connect $net
    }
    return $net
}

# new registers, as scan flops of the same drive and threshold voltage
set created {}
foreach {name cell clock} $eco_new_registers {
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $cell -> edge drive vt]} {
        error "eco: no scan twin for $name ($cell)"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "eco: $name is already in the block"
    }
    set inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] [db_name $name]]
    lappend created $inst
}

# signals of the patched synthesis in the block
set net_of {}
set leaf_source {}
foreach {net kind source} $eco_leaves {
    dict set leaf_source $net $source
    if {$kind ne "pin"} {
        error "eco: leaf $net is a $kind, which the script does not map"
    }
    set cut [string last / $source]
    set inst [$block findInst [string range $source 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
        error "eco: no instance for leaf $source"
    }
    dict set net_of $net [output_net $inst [string range $source [expr {$cut + 1}] end]]
}
proc block_net {name} {
    global net_of block prefix
    if {![dict exists $net_of $name]} {
        set net [odb::dbNet_create $block [db_name $prefix$name]]
        if {$net eq "NULL"} {
            error "eco: net $prefix$name exists already"
        }
        dict set net_of $name $net
    }
    dict get $net_of $name
}

# cone cells
foreach {name cell connections} $eco_cells {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        error "eco: no master $cell"
    }
    set inst [odb::dbInst_create $block $master [db_name $prefix$name]]
    if {$inst eq "NULL"} {
        error "eco: instance $prefix$name exists already"
    }
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect [block_net $net]
    }
    lappend created $inst
}

# register inputs onto the new cones; the old cones are swept below
set old_input_names {}
foreach {name net} $eco_register_inputs {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no register $name in the block"
    }
    set data [$inst findITerm D]
    if {[$data getNet] ne "NULL"} {
        lappend old_input_names [list [[$data getNet] getName] [lindex [split $name .] 0]]
        $data disconnect
    }
    $data connect [block_net $net]
}

# sweep the cells that no longer drive anything
set removed {}
set touched {}
set work $old_input_names
while {[llength $work]} {
    lassign [lindex $work 0] net_name unit
    set net [$block findNet $net_name]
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
                lappend work [list [$input getName] $unit]
                dict set touched [$input getName] 1
            }
        }
        lappend removed [list [$inst getName] $cell $unit]
        odb::dbInst_destroy $inst
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}

# places: each new cell at the mean of its neighbours, the placed ones fixed
set new_names [dict create]
foreach inst $created {
    dict set new_names [$inst getName] 1
}
proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set count [llength [$net getITerms]]
        if {$count > 40} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend found [$other getInst]
            }
        }
    }
    return $found
}
set place [dict create]
foreach inst $created {
    set xs {}
    set ys {}
    foreach other [neighbours $inst] {
        if {![dict exists $new_names [$other getName]]} {
            lassign [center $other] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs]} {
        dict set place [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
            [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $created {
        set xs {}
        set ys {}
        foreach other [neighbours $inst] {
            set name [$other getName]
            if {[dict exists $new_names $name]} {
                if {[dict exists $place $name]} {
                    lassign [dict get $place $name] x y
                } else {
                    continue
                }
            } else {
                lassign [center $other] x y
            }
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs]} {
            dict set place [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
}
foreach inst $created {
    if {![dict exists $place [$inst getName]]} {
        error "eco: no neighbour places [$inst getName]"
    }
    lassign [dict get $place [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# The clock, scan enable and scan link of a new register come from the
# nearest register behind the same clock gate, so that it hangs on a leaf
# of the built tree and joins the chain beside it. A leaf takes new
# registers only up to the largest leaf of its gate plus ECO_LEAF_EXTRA
# sinks, so that the added load spreads over the gate's leaves.
proc gate_registers {gate} {
    set found {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[string match SDF* $cell] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|HB|INV)} $cell]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

set new_registers [lmap {name cell clock} $eco_new_registers {db_name $name}]
set gate_of {}
foreach {name cell clock} $eco_new_registers {
    set source [dict get $leaf_source $clock]
    set gate [$block findInst [lindex [split $source /] 0]]
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "eco: the clock of $name comes from $source, not from a clock gate"
    }
    dict set gate_of [db_name $name] $gate
}
set leaf_sinks {}
set leaf_limit {}
foreach gate [lsort -unique [dict values $gate_of]] {
    set largest 0
    foreach other [gate_registers $gate] {
        set leaf [[[$other findITerm CLK] getNet] getName]
        dict incr leaf_sinks $leaf
        set largest [expr {max($largest, [dict get $leaf_sinks $leaf])}]
    }
    dict set leaf_limit [$gate getName] [expr {$largest + $::env(ECO_LEAF_EXTRA)}]
}
set chain_report {}
foreach name $new_registers {
    set inst [$block findInst $name]
    set gate [dict get $gate_of $name]
    lassign [center $inst] x y
    set candidates {}
    foreach other [gate_registers $gate] {
        if {[lsearch -exact $new_registers [$other getName]] >= 0} {
            continue
        }
        lassign [center $other] ox oy
        lappend candidates [list $other [expr {abs($ox - $x) + abs($oy - $y)}]]
    }
    set best ""
    foreach candidate [lsort -integer -index 1 $candidates] {
        set leaf [[[[lindex $candidate 0] findITerm CLK] getNet] getName]
        if {[dict get $leaf_sinks $leaf] < [dict get $leaf_limit [$gate getName]]} {
            set best $candidate
            dict incr leaf_sinks $leaf
            break
        }
    }
    if {$best eq ""} {
        error "eco: no leaf of [$gate getName] has room for $name"
    }
    set neighbour [lindex $best 0]
    set leaf [[$neighbour findITerm CLK] getNet]
    [$inst findITerm CLK] connect $leaf
    [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]

    # the new register goes into the chain just ahead of its neighbour
    set link [$neighbour findITerm SI]
    set upstream [$link getNet]
    $link disconnect
    [$inst findITerm SI] connect $upstream
    $link connect [output_net $inst QN]
    lappend chain_report [list $name [$neighbour getName] [$leaf getName] \
        [format %.1f [expr {[lindex $best 1] / double($dbu)}]]]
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
foreach name [dict keys $touched] {
    if {[$block findNet $name] ne "NULL"} {
        dict set nets $name 1
    }
}
foreach entry $old_input_names {
    set name [lindex $entry 0]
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
foreach entry $removed {
    puts $report "removed\t[join $entry \t]"
}
foreach entry $chain_report {
    puts $report "chained\t[join $entry \t]"
}
close $report
puts "eco: [llength $created] cells added, [llength $removed] removed, [dict size $nets] nets to route again"

detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DRT_END_ITERATION) \
    -output_drc $::env(STAGE_DIR)/drc.rpt \
    -verbose 1

save_stage
