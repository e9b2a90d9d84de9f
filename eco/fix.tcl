set timing_corners {SS FF}
source flow/load.tcl
read_modes

set reports $::env(STAGE_DIR)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $reports/extracted.spef
read_spef $reports/extracted.spef

# Only the patch's own cells may change: every other cell is held, and so
# is every net that no patch cell touches.
set file [open $::env(ECO_CREATED)]
set patch_cells [dict create]
foreach name [split [string trim [read $file]] \n] {
    dict set patch_cells $name 1
}
close $file
set start_cells [dict create]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $patch_cells $name]} {
        dict set start_cells $name [[$inst getMaster] getName]
        $inst setDoNotTouch 1
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set patch 0
    foreach iterm [$net getITerms] {
        if {[dict exists $patch_cells [[$iterm getInst] getName]]} {
            set patch 1
            break
        }
    }
    if {!$patch} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
puts "eco fix: [dict size $start_cells] cells and [llength $held_nets] nets held, [dict size $patch_cells] patch cells free"

report_checks -path_delay max -group_path_count 5 -scenes SS_func -format end > $reports/setup_before.rpt
report_checks -path_delay min -group_path_count 5 -scenes FF_func -format end > $reports/hold_before.rpt
report_checks -path_delay min -group_path_count 5 -scenes FF -format end >> $reports/hold_before.rpt

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
# the patch adds little area, so setup repair may spend it freely
set_opt_config -area_per_period 30
repair_timing -setup -setup_margin $::env(ECO_PATCH_SETUP_MARGIN) -skip_last_gasp

# Setup repair leaves the patch's copy of the residual subtractor short of its
# margin without buffering it, so the patch cells along late paths are swapped
# to SLVT and to the next drive by rule, a round at a time.
proc output_slack {inst} {
    set slack 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set value [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
            if {$value ne "" && $value < $slack} {
                set slack $value
            }
        }
    }
    return $slack
}
set db [ord::get_db]
set swapped 0
for {set round 0} {$round < 4} {incr round} {
    set changes 0
    foreach name [dict keys $patch_cells] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        if {[output_slack $inst] >= $::env(ECO_PATCH_SETUP_MARGIN)} {
            continue
        }
        set master [[$inst getMaster] getName]
        set better [regsub {_(L|R)$} $master _SL]
        if {$better eq $master && [regexp {^(.*)x1_ASAP7_75t_SL$} $master -> base]} {
            set better ${base}x2_ASAP7_75t_SL
        }
        if {$better ne $master && [$db findMaster $better] ne "NULL"} {
            replace_cell $name $better
            incr changes
        }
    }
    incr swapped $changes
    if {!$changes} {
        break
    }
}
puts "eco fix: $swapped patch cells swapped to SLVT or the next drive"

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

# new and resized cells are legalized with every start cell in its place
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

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
puts "eco fix: [llength $changed] cells added or resized, [dict size $nets] nets routed again"

detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DRT_END_ITERATION) \
    -output_drc $reports/drc.rpt \
    -verbose 1

set file [open $reports/created.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        puts $file [$inst getName]
    }
}
close $file

save_stage
write_verilog $reports/$::env(DESIGN).v
source flow/route_figures.tcl
