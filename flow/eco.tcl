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
    if {[string match *_SL $master]} {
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
