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
    read_sdc -mode shift $::env(SDC_SHIFT)
    set_propagated_clock [all_clocks]
    set_mode func
    foreach corner $timing_corners {
        define_scene ${corner}_func -mode func -liberty [concat $::env(${corner}_CELL_LIBS) $::env(MACRO_LIBS)]
    }
    read_sdc -mode func $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]
}

# The ports under case analysis are constant in both modes, so repair leaves
# their nets alone (scan_en's buffer tree among them), yet sign-off holds
# those nets to the slew limits too. They are repaired with the values lifted.
proc repair_case_nets {} {
    set ports [get_ports $::env(CASE_PORTS)]
    foreach mode {shift func} {
        set_mode $mode
        unset_case_analysis $ports
    }
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    foreach {mode value} {shift 1 func 0} {
        set_mode $mode
        set_case_analysis $value $ports
    }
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

proc save_stage {} {
    write_db $::env(STAGE_DIR)/$::env(DESIGN).odb
}
