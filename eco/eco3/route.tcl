read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO3_START_DEF)

set block [ord::get_db_block]
set out $::env(STAGE_DIR)

# the database keeps the brackets of flat register names escaped
proc db_name {name} {
    string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]
}

# connections
set changed [dict create]
set file [open $::env(ECO3_SPARES)]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line \t] instance pin net_name
    set inst [$block findInst [db_name $instance]]
    if {$inst eq "NULL"} {
        error "eco3: no instance $instance"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco3: $instance has no pin $pin"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        if {![string match eco3_* $net_name]} {
            error "eco3: no net $net_name in the block"
        }
        set net [odb::dbNet_create $block $net_name]
    }
    if {[$net isSpecial]} {
        error "eco3: $net_name is a supply net"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$iterm isOutputSignal]} {
            error "eco3: output $instance/$pin already drives [$old getName]"
        }
        dict set changed [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set changed $net_name 1
}
close $file

# every other signal net held: its shapes become special wiring, which the
# router treats as fixed, since it rips up and reroutes regular neighbours
set shape [odb::dbShape]
set itr [odb::dbWireShapeItr]
set held 0
set boxes 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {[dict exists $changed [$net getName]]} {
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        continue
    }
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr boxes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco3: [dict size $changed] nets to route, $held nets held with $boxes shapes"

set file [open $out/nets.txt w]
puts $file [join [lsort [dict keys $changed]] \n]
close $file

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -verbose
detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DRT_END_ITERATION) \
    -output_drc $out/drc.rpt \
    -verbose 1
write_def $out/scratch.def
