set timing_corners {SS FF}
source flow/load.tcl
read_modes

check_placement -verbose

# audit of used and unused spares
set used [dict create]
set file [open $::env(ECO3_SPARES)]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line \t] instance pin net
    if {[string match spare_* $instance]} {
        dict set used $instance $pin $net
    }
}
close $file
foreach instance [dict keys $used] {
    set inst [$block findInst $instance]
    if {$inst eq "NULL" || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
        error "eco3: used spare $instance is missing or not fixed"
    }
    regexp {^(spare_g\d+)_} $instance -> group
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set name [expr {$net eq "NULL" ? "-" : [$net getName]}]
        if {[dict exists $used $instance $pin]} {
            if {$name ne [dict get $used $instance $pin]} {
                error "eco3: $instance/$pin is on $name, not [dict get $used $instance $pin]"
            }
        } elseif {[$iterm isInputSignal] && $pin ne "CLK" && $name ni [list ${group}_lo ${group}_hi]} {
            error "eco3: unlisted input $instance/$pin is on $name"
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            error "eco3: unlisted output $instance/$pin drives $name"
        }
    }
}
set unused 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [dict exists $used $name] || [string match spare_g*_tie* $name]} {
        continue
    }
    regexp {^(spare_g\d+)_} $name -> group
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            error "eco3: output of unused spare $name drives [$net getName]"
        }
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" &&
            ($net eq "NULL" || [$net getName] ni [list ${group}_lo ${group}_hi])} {
            error "eco3: input of unused spare $name is not tied"
        }
    }
    incr unused
}
puts "eco3: [dict size $used] used spares as listed, $unused unused spares tied"

set reports $::env(STAGE_DIR)
save_stage
write_def $reports/$::env(DESIGN).def
write_verilog $reports/$::env(DESIGN).v
define_process_corner -ext_model_index 0 X
file copy -force $::env(ECO3_ROUTE_DIR)/drc.rpt $reports/drc.rpt
source flow/route_figures.tcl
report_clock_skew >> $reports/clock.rpt

# slacks of the new paths
set table [open $reports/new_paths.tsv w]
puts $table "pin\tsetup_SS_func\thold_FF_func\thold_FF_shift\thold_SS_func"
set pins [lmap instance [lsort [dict keys $used]] {
    if {![string match *_dff_* $instance]} continue
    set instance $instance/D
}]
set file [open $::env(ECO3_SPARES)]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line \t] instance pin
    if {![string match spare_* $instance]} {
        lappend pins $instance/$pin
    }
}
close $file
foreach pin $pins {
    set row [list $pin]
    foreach {scene delay} {SS_func max FF_func min FF min SS_func min} {
        set path [find_timing_paths -path_delay $delay -scenes $scene -through [get_pins $pin]]
        lappend row [format %.2f [get_property $path slack]]
    }
    puts $table [join $row \t]
}
close $table
