# A stage that sets timing_corners before sourcing this file times the slow
# and the fast corner together. The macros have one view, read for both.
if {[info exists timing_corners]} {
    define_corners {*}$timing_corners
    foreach corner $timing_corners {
        foreach lib [concat $::env(${corner}_CELL_LIBS) $::env(MACRO_LIBS)] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
}

if {[string match *.odb $::env(STAGE_INPUT)]} {
    read_db $::env(STAGE_INPUT)
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_verilog $::env(STAGE_INPUT)
    link_design $::env(DESIGN)
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Functional and shift timing together once the tree is built, each mode at
# every corner: shift takes the corners' own scenes and func gets scenes of
# its own. Port budgets are read off the tree, so each mode's constraints are
# read once its scenes exist.
proc read_modes {} {
    global timing_corners
    set ::clock_tree_built 1
    read_sdc -mode shift [timed_shift_sdc $::env(SDC_SHIFT) $::env(STAGE_DIR)/shift_timed.sdc]
    set_propagated_clock [all_clocks]
    set_mode func
    foreach corner $timing_corners {
        define_scene ${corner}_func -mode func -liberty [concat $::env(${corner}_CELL_LIBS) $::env(MACRO_LIBS)]
    }
    read_sdc -mode func $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]
}

# OpenSTA passes no clock edge through a clock gate whose test enable is
# held at 1 by case analysis, so shift mode, read as written, leaves every
# register behind a gate untimed. The gate's state table opens it whenever
# SE is high, so the timer's copy of the shift constraints holds the scan
# enable of the scan flops instead of the port, and the gates' SE pins stay
# free. Their clock passes, and ENA, which SE overrides, is timed as a gating
# check: more checks than the silicon needs, none fewer.
set ::scan_enable_port scan_en
set ::scan_enable_pins {[get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == SE"]}

proc timed_shift_sdc {path copy} {
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set pattern "^(\\s*set_case_analysis\\s+1\\s+)\\\[get_ports\\s+$::scan_enable_port\\\]\\s*\$"
    set found 0
    set result [lmap line $lines {
        if {[regexp $pattern $line -> head]} {
            incr found
            set line "$head$::scan_enable_pins"
        }
        set line
    }]
    if {$found != 1} {
        error "timed_shift_sdc: $path holds $found case analyses of $::scan_enable_port at 1, not one"
    }
    set file [open $copy w]
    puts -nonewline $file [join $result \n]
    close $file
    return $copy
}

# The ports under case analysis are constant in both modes, so repair leaves
# their nets alone (scan_en's buffer tree among them), yet sign-off holds
# those nets to the slew limits too. They are repaired with the values lifted.
proc repair_case_nets {} {
    set ports [get_ports $::env(CASE_PORTS)]
    set pins [subst $::scan_enable_pins]
    set shift_ports [get_ports [lsearch -all -inline -not $::env(CASE_PORTS) $::scan_enable_port]]
    set_mode shift
    unset_case_analysis $shift_ports
    unset_case_analysis $pins
    set_mode func
    unset_case_analysis $ports
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    set_mode shift
    set_case_analysis 1 $shift_ports
    set_case_analysis 1 [subst $::scan_enable_pins]
    set_mode func
    set_case_analysis 0 $ports
}

proc report_scenes {path} {
    foreach scene [sta::scenes] {
        set name [$scene name]
        set file [open $path a]
        puts $file "scene $name"
        close $file
        report_checks -path_delay min_max -scenes $name -format slack_only >> $path
    }
}

# the registers and macros that a clock net reaches through buffers
proc registers_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[registers_below [$output getNet]]
                }
            }
        } else {
            lappend found $iterm
        }
    }
    return $found
}

# Register groups are scheduled by their gate's GCLK pin. The clock pins of
# their registers, as the timer names them, stay out of the nominal mean.
proc scheduled_group_pins {offsets} {
    set block [ord::get_db_block]
    set pins {}
    foreach {pin offset reason} $offsets {
        if {![string match */GCLK $pin]} {
            continue
        }
        set gate [$block findInst [string range $pin 0 end-5]]
        if {$gate eq "NULL"} {
            error "no clock gate for the scheduled group $pin"
        }
        foreach iterm [registers_below [[$gate findITerm GCLK] getNet]] {
            lappend pins [get_full_name [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
        }
    }
    return $pins
}

# Spare cells (flow/spares.tcl) after their place stage: every one of them
# fixed, none resized, each tie net whole with its own tie cell and its
# group's inputs, and a spare flop's clock on the tree. A stage that breaks
# this stops here.
proc audit_spares {} {
    set block [ord::get_db_block]
    set masters {}
    foreach entry $::env(SPARE_MIX) {
        lassign [split $entry :] kind master count
        dict set masters $kind $master
    }
    set count 0
    set flops 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} {
            continue
        }
        incr count
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            error "spares: $name is [$inst getPlacementStatus], not fixed"
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^spare_g\d+_(\w+)_\d+$} $name -> kind]} {
            if {![dict exists $masters $kind] || [dict get $masters $kind] ne $master} {
                error "spares: $name is a $master"
            }
        } elseif {![regexp {^spare_g\d+_tie(lo|hi)$} $name]} {
            error "spares: $name is no spare cell"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {[string match TIE* $master]} {
                    regexp {^(spare_g\d+)_tie(lo|hi)$} $name -> group level
                    if {$net eq "NULL" || [$net getName] ne "${group}_$level"} {
                        error "spares: $name does not drive ${group}_$level"
                    }
                    foreach load [$net getITerms] {
                        if {![string match ${group}_* [[$load getInst] getName]]} {
                            error "spares: ${group}_$level reaches [[$load getInst] getName]"
                        }
                    }
                } elseif {$net ne "NULL"} {
                    error "spares: output [[$iterm getMTerm] getName] of $name drives [$net getName]"
                }
            } elseif {[$iterm isInputSignal]} {
                if {$net eq "NULL"} {
                    error "spares: input [[$iterm getMTerm] getName] of $name is open"
                }
                if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} $master]} {
                    incr flops
                    continue
                }
                regexp {^(spare_g\d+)_} $name -> group
                if {[$net getName] ni [list ${group}_lo ${group}_hi]} {
                    error "spares: input [[$iterm getMTerm] getName] of $name is on [$net getName]"
                }
            }
        }
    }
    if {$count == 0} {
        error "spares: no spare cell"
    }
    puts "spares: $count spare and tie cells fixed and tied, $flops spare flops clocked"
}

proc save_stage {} {
    write_db $::env(STAGE_DIR)/$::env(DESIGN).odb
}
