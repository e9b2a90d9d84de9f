source flow/load.tcl

# Spare cells for metal-only fixes, as doc/floorplan.rst's section Spare
# cells plans them: SPARE_GROUPS groups of SPARE_MIX, shared among the units
# by their cell counts and placed by flow/spare_sites.py from the globally
# placed cells. Every instance and net here is named spare_*. The inputs
# are tied to the group's own TIELO and TIEHI, outputs stay open, and a
# spare flop's clock is the core_clk net behind the clock mux, which the
# tree builder buffers, so that the flop is a balanced sink of the tree.
# The place stage legalises the groups and then fixes them (FIRM); the
# non-flop cells, the tie cells and the tie nets are dont_touch from here,
# the flops once the tree is built (flow/cts.tcl).
set db [ord::get_db]
set stage $::env(STAGE_DIR)

proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} {
        error "spares: no master $name"
    }
    return $found
}

# the mix as kind, master, count
set mix {}
set group_width 0
foreach entry $::env(SPARE_MIX) {
    lassign [split $entry :] kind name count
    if {![string is integer -strict $count] || $count < 1} {
        error "spares: SPARE_MIX entry $entry has no count"
    }
    lappend mix $kind [master $name] $count
    incr group_width [expr {$count * [[master $name] getWidth]}]
}
set tielo [master $::env(SPARE_TIELO)]
set tiehi [master $::env(SPARE_TIEHI)]
incr group_width [expr {[$tielo getWidth] + [$tiehi getWidth]}]

# The clock of a spare flop: the net that the core_clk mux drives, which
# flow/cts.tcl takes as the tree's root net (its mux_output of core_clk).
set mux [$block findInst $::env(CORE_CLOCK_MUX)]
if {$mux eq "NULL"} {
    error "spares: no clock mux $::env(CORE_CLOCK_MUX)"
}
set clock_net ""
foreach iterm [$mux getITerms] {
    if {[$iterm isOutputSignal]} {
        set clock_net [$iterm getNet]
    }
}
set port_load [lindex [[[$block findBTerm core_clk] getNet] getITerms] 0]
if {$clock_net eq "" || $clock_net eq "NULL" || [$port_load getInst] ne $mux} {
    error "spares: core_clk does not enter $::env(CORE_CLOCK_MUX)"
}

# cells, small nets, rows and blocked boxes for the site finder
set sites_in $stage/spare_sites.in
set sites_out $stage/spare_sites.txt
set out [open $sites_in w]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
puts $out "PARAM groups $::env(SPARE_GROUPS) cover $::env(SPARE_COVER_GROUPS) width $group_width site $site_width"
foreach row [$block getRows] {
    set box [$row getBBox]
    puts $out "ROW [$box xMin] [$box xMax] [$box yMin] [$box dy] [$row getOrient]"
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo_x [expr {round($::env(MACRO_HALO_X) * $dbu)}]
        set halo_y [expr {round($::env(MACRO_HALO_Y) * $dbu)}]
        puts $out "BLOCK [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]"
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $out "BLOCK [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
set index 0
set index_of [dict create]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        error "spares: the design already holds [$inst getName]"
    }
    set box [$inst getBBox]
    puts $out "CELL $index [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
    dict set index_of [$inst getName] $index
    incr index
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength $iterms] > 16} {
        continue
    }
    set ends {}
    foreach iterm $iterms {
        set name [[$iterm getInst] getName]
        if {[dict exists $index_of $name]} {
            lappend ends [dict get $index_of $name]
        }
    }
    if {[llength $ends] > 1} {
        puts $out "NET [lsort -integer -unique $ends]"
    }
}
close $out
exec python3 flow/spare_sites.py --input $sites_in --out $sites_out >@ stdout 2>@ stderr

# the groups: tie cells first, then the mix side by side along the row
proc add_inst {master name x y orient} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} {
        error "spares: cannot create $name"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

set spares 0
set flops {}
set fixed {}
set file [open $sites_out]
set lines [split [read $file] \n]
close $file
foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign $line group unit x y orient
    set prefix [format spare_g%03d $group]
    set lo [add_inst $tielo ${prefix}_tielo $x $y $orient]
    incr x [$tielo getWidth]
    set hi [add_inst $tiehi ${prefix}_tiehi $x $y $orient]
    incr x [$tiehi getWidth]
    set lo_net [odb::dbNet_create $block ${prefix}_lo]
    set hi_net [odb::dbNet_create $block ${prefix}_hi]
    [$lo findITerm L] connect $lo_net
    [$hi findITerm H] connect $hi_net
    lappend fixed $lo $hi
    foreach {kind cell count} $mix {
        for {set i 0} {$i < $count} {incr i} {
            set inst [add_inst $cell ${prefix}_${kind}_$i $x $y $orient]
            incr x [$cell getWidth]
            incr spares
            set flop [regexp {^(DFF|SDF)} [$cell getName]]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set pin [[$iterm getMTerm] getName]
                if {$flop && $pin eq "CLK"} {
                    $iterm connect $clock_net
                } elseif {[string match NAND* [$cell getName]]} {
                    $iterm connect $hi_net
                } else {
                    $iterm connect $lo_net
                }
            }
            if {$flop} {
                lappend flops $inst
            } else {
                lappend fixed $inst
            }
        }
    }
    $lo_net setDoNotTouch 1
    $hi_net setDoNotTouch 1
}
foreach inst $fixed {
    $inst setDoNotTouch 1
}
global_connect
puts "spares: [expr {$group + 1}] groups, $spares spare cells ([llength $flops] flops on [$clock_net getName]), [expr {[llength $fixed] - $spares + [llength $flops]}] tie cells"

save_stage
