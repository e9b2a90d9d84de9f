# One view a session: the abstract, or the timing model of exactly one
# corner. With two corners loaded, the fast model takes the slow corner's
# clock-to-output and hides hold misses at the chip.
set view $::env(HANDOFF_VIEW)
if {$view ne "lef"} {
    set timing_corners [list $view]
}
source flow/load.tcl

set out $::env(HANDOFF_DIR)
set design $::env(DESIGN)

# abstract
# Every layer in use is closed over the die except the north-east keep-out,
# which the chip fills with its monitor. Its obstructions are dropped from
# this session's copy of the block, and the corner is cut out of each
# layer's obstruction once the abstract is written.
if {$view eq "lef"} {
    set die [$block getDieArea]
    set keepout_x [$die xMax]
    set keepout_y [$die yMax]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMax] != [$die xMax] || [$box yMax] != [$die yMax]} {
            error "obstruction outside the north-east corner: [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
        set keepout_x [expr {min($keepout_x, [$box xMin])}]
        set keepout_y [expr {min($keepout_y, [$box yMin])}]
        odb::dbObstruction_destroy $obstruction
    }
    if {$keepout_x == [$die xMax]} {
        error "no keep-out obstruction in the north-east corner"
    }

    set lef $out/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef

    set width [ord::dbu_to_microns [$die xMax]]
    set height [ord::dbu_to_microns [$die yMax]]
    set x [ord::dbu_to_microns $keepout_x]
    set y [ord::dbu_to_microns $keepout_y]
    set file [open $lef]
    set lines [split [read $file] \n]
    close $file
    set cut 0
    set result {}
    foreach line $lines {
        if {[regexp {^(\s*)RECT\s+0 0 (\S+) (\S+) ;$} $line -> indent right top]
            && $right == $width && $top == $height} {
            lappend result "${indent}RECT  0 0 $width $y ;" "${indent}RECT  0 $y $x $height ;"
            incr cut
        } else {
            lappend result $line
        }
    }
    if {$cut == 0} {
        error "no layer of the abstract is closed over the die"
    }
    set file [open $lef w]
    puts -nonewline $file [join $result \n]
    close $file
    puts "keep-out $x $y to $width $height left open on $cut layers"
}

# timing model
# The model's SDC drops set_driving_cell, because the driving cell of the
# clock ports would be counted into every arc of the model. The chip adds
# its own drivers.
if {$view ne "lef"} {
    read_spef $::env(HANDOFF_SPEF)

    set source [open $::env(SDC_FUNC)]
    set lines [split [read $source] \n]
    close $source
    set model_sdc $::env(STAGE_DIR)/func_model.sdc
    set sdc [open $model_sdc w]
    puts $sdc [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
    close $sdc

    set ::clock_tree_built 1
    read_sdc $model_sdc
    set_propagated_clock [all_clocks]

    write_timing_model -library_name ${design}_$view -cell_name $design $out/${design}_$view.lib
}
