source flow/load.tcl
read_sdc $::env(SDC_FUNC)

# The outline is fixed at RTL freeze, so that clock gates and later ECOs keep
# it. The utilization that results is reported for the floorplan check.
set std_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set std_area [expr {$std_area + $area}]
    }
}
set keepout $::env(KEEPOUT_SIZE)
set width $::env(CORE_WIDTH)
set height $::env(CORE_HEIGHT)
set margin $::env(CORE_MARGIN)
set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $width}]
set core_uy [expr {$margin + $height}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
    $std_area $macro_area $width $height \
    [expr {100.0 * ($std_area + $macro_area) / ($width * $height - $keepout * $keepout)}]]

initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 [expr {$core_ux + $margin}] [expr {$core_uy + $margin}]] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# keep-out for the process and thermal monitor
set keep_lx [expr {$core_ux - $keepout}]
set keep_ly [expr {$core_uy - $keepout}]
set keep_box [lmap v [list $keep_lx $keep_ly $core_ux $core_uy] {expr {round($v * $dbu)}}]
odb::dbBlockage_create $block {*}$keep_box
set die [$block getDieArea]
set route_box [list [lindex $keep_box 0] [lindex $keep_box 1] [$die xMax] [$die yMax]]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer {*}$route_box
    }
}

# Rows under the keep-out are cut back to its west edge.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [lindex $keep_box 1] || [$box xMax] <= [lindex $keep_box 0]} {
        continue
    }
    set site [$row getSite]
    set sites [expr {([lindex $keep_box 0] - [$box xMin]) / [$site getWidth]}]
    set name [$row getName]
    set orient [$row getOrient]
    set origin [$row getOrigin]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# macros by master and hierarchy, in name order
proc find_macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# Positions are in core coordinates. Pins sit on a macro's left edge in R0 and
# on its right edge in MY; y is snapped to the M4 track pitch so that the pins
# land on tracks.
proc put {name x y orient} {
    global core_lx core_ly
    set y [expr {0.048 * round($y / 0.048)}]
    set x [expr {0.001 * round($x / 0.001)}]
    place_macro -macro_name $name -location [list [expr {$core_lx + $x}] [expr {$core_ly + $y}]] \
        -orientation $orient -exact
    odb::dbInst_setPlacementStatus [[ord::get_db_block] findInst $name] FIRM
}

proc master_size {name} {
    global dbu
    set master [[[ord::get_db_block] findInst $name] getMaster]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Facing pairs from x eastwards: the west macro of a pair is mirrored so that
# both pin edges face the channel, and pairs meet back to back. Returns the
# east edge.
proc place_pairs {names x y {top 0}} {
    set channel $::env(PAIR_CHANNEL)
    foreach {west east} $names {
        lassign [master_size $west] w h
        set row_y [expr {$top ? $y - $h : $y}]
        put $west $x $row_y MY
        put $east [expr {$x + $w + $channel}] $row_y R0
        set x [expr {$x + 2 * $w + $channel}]
    }
    return $x
}

# A column of macros stacked upwards from y, each on the track grid. One
# track lies between neighbours: abutted, their M4 obstructions break the
# spacing rule.
proc place_column {names x y orient} {
    foreach name $names {
        lassign [master_size $name] w h
        put $name $x $y $orient
        set y [expr {$y + 0.048 * (ceil($h / 0.048) + 1)}]
    }
}

set fifo_w [lindex [master_size [lindex [find_macros fakeregfile_64x64 u_rx_fifo*] 0]] 0]
set fifo_h [lindex [master_size [lindex [find_macros fakeregfile_64x64 u_rx_fifo*] 0]] 1]

# west edge: residual FIFOs against the edge, receive FIFOs inside, pins
# facing the channel that holds the converter-side logic
set rx_fifos [find_macros fakeregfile_64x64 u_rx_fifo*]
set res_fifos [find_macros fakeregfile_64x64 u_res_fifo*]
set column_y [expr {($height - 4 * $fifo_h) / 2}]
place_column $res_fifos 0 $column_y MY
set inner_x [expr {$fifo_w + $::env(PAIR_CHANNEL)}]
place_column $rx_fifos $inner_x $column_y R0
set west_x [expr {$inner_x + $fifo_w}]

# south-east: matrix banks flush with the east edge, fronthaul FIFO back to
# back with them, pins facing the parser
set rls_banks [find_macros fakeram7_256x34 u_rls*]
lassign [master_size [lindex $rls_banks 0]] rls_w rls_h
set rls_x [expr {$width - 3 * (2 * $rls_w + $::env(PAIR_CHANNEL))}]
place_pairs $rls_banks $rls_x 0
set fh_fifo [find_macros fakeregfile_64x64 u_fh_fifo*]
set fh_x [expr {$rls_x - $fifo_w}]
put $fh_fifo $fh_x 0 R0

# south, west of the fronthaul FIFO: alignment banks against the FIFO columns
set align_banks [find_macros fakeram7_256x32 u_align*]
lassign [master_size [lindex $align_banks 0]] align_w align_h
set align_gap [expr {$fh_x - $west_x - 2 * (2 * $align_w + $::env(PAIR_CHANNEL))}]
if {$align_gap < $::env(PAIR_CHANNEL)} {
    error "floorplan: the alignment banks leave $align_gap um before the fronthaul FIFO"
}
place_pairs $align_banks $west_x 0

# north, west of the keep-out: coefficient banks, then the snapshot banks as
# two facing columns
set coef_east [place_pairs [find_macros fakeram7_256x32 u_coef*] $west_x $height 1]
set snapshot_banks [find_macros fakeram_32x46 u_snapshot*]
lassign [master_size [lindex $snapshot_banks 0]] snap_w snap_h
set snap_pitch [expr {0.048 * (ceil($snap_h / 0.048) + 1)}]
set snap_rows [expr {([llength $snapshot_banks] + 1) / 2}]
set snap_y [expr {$height - $snap_rows * $snap_pitch + 0.048}]
place_column [lrange $snapshot_banks 0 $snap_rows-1] $coef_east $snap_y MY
place_column [lrange $snapshot_banks $snap_rows end] [expr {$coef_east + $snap_w + $::env(PAIR_CHANNEL)}] $snap_y R0
set snapshot_east [expr {$coef_east + 2 * $snap_w + $::env(PAIR_CHANNEL)}]

# Gaps between groups are either closed or wide enough for tapped rows.
foreach {name gap} [list \
        "snapshot banks to keep-out" [expr {$width - $keepout - $snapshot_east}] \
        "FIFO columns to north edge" [expr {$height - $column_y - 4 * $fifo_h}]] {
    if {$gap < $::env(PAIR_CHANNEL) && $gap > 0.05} {
        error "floorplan: $name gap of $gap um leaves short rows"
    }
}
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {![$inst isPlaced]} {
            error "floorplan: macro [$inst getName] was not placed"
        }
        incr count
    }
}
puts "floorplan: $count macros placed"

# rows clear of the macros, then taps
cut_rows -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y)
set tap TAPCELL_ASAP7_75t_L
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $tap -endcap_master $tap \
    -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y)

# macro halos for the placer
set halo_x [expr {round($::env(MACRO_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_HALO_Y) * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setHalo $halo_x $halo_y $halo_x $halo_y
    }
}

# pins by edge; core_clk enters at the middle of the north edge
proc ports {args} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $args {
            if {[string match $pattern [$bterm getName]]} {
                lappend found [$bterm getName]
                break
            }
        }
    }
    return $found
}
set die_ux [expr {double([$die xMax]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]
place_pin -pin_name core_clk -layer M5 -location [list [expr {$core_lx + $width / 2}] $die_uy] -force_to_die_boundary
set_io_pin_constraint -pin_names [ports rx_* res_* cvt_clk cvt_rst_n] -region left:*
set_io_pin_constraint -pin_names [ports fh_*] -region bottom:*
set_io_pin_constraint -pin_names [ports core_rst_n scan_*] -region top:0-[expr {$keep_lx - 1.0}]
place_pins -hor_layers $::env(PIN_HOR_LAYERS) -ver_layers $::env(PIN_VER_LAYERS) -corner_avoidance 2

save_stage
write_def $::env(STAGE_DIR)/$::env(DESIGN).def
