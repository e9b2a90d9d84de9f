# One view a session: the abstract, or the timing model of exactly one
# corner and mode. With two corners loaded, the fast model takes the slow
# corner's clock-to-output and hides hold misses at the chip.
set view $::env(HANDOFF_VIEW)
if {$view eq "model"} {
    set corner $::env(HANDOFF_CORNER)
    set timing_corners [list $corner]
}
source flow/load.tcl

set design $::env(DESIGN)
set out $::env(HANDOFF_OUT)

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

    write_abstract_lef -bloat_occupied_layers $out

    set width [ord::dbu_to_microns [$die xMax]]
    set height [ord::dbu_to_microns [$die yMax]]
    set x [ord::dbu_to_microns $keepout_x]
    set y [ord::dbu_to_microns $keepout_y]
    set file [open $out]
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
    set file [open $out w]
    puts -nonewline $file [join $result \n]
    close $file
    puts "keep-out $x $y to $width $height left open on $cut layers"
}

# timing model
# The model's SDC drops set_driving_cell, because the driving cell of the
# clock ports would be counted into every arc of the model. The chip adds
# its own drivers.
if {$view eq "model"} {
    set mode $::env(HANDOFF_MODE)
    read_spef $::env(HANDOFF_SPEF)

    set source [open $::env(HANDOFF_SDC)]
    set lines [split [read $source] \n]
    close $source
    set model_sdc $::env(STAGE_DIR)/model.sdc
    set sdc [open $model_sdc w]
    puts $sdc [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
    close $sdc
    # In shift mode the scan enable is held at the scan flops, not at the
    # port, so that the registers behind the clock gates are timed
    # (timed_shift_sdc in flow/load.tcl).
    if {$mode eq "shift"} {
        set model_sdc [timed_shift_sdc $model_sdc $::env(STAGE_DIR)/model_timed.sdc]
    }

    set ::clock_tree_built 1
    read_sdc $model_sdc
    set_propagated_clock [all_clocks]

    # Port budgets count from the mean arrival of each clock at the
    # registers, which the chip must take as the clock of its own flops.
    set file [open $::env(STAGE_DIR)/insertion.tsv w]
    puts $file "corner\tmode\tclock\tmean_ps\treference"
    foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
        set reference [lindex [at_mean_arrival $clock] 3]
        puts $file [format "%s\t%s\t%s\t%.1f\t%s" $corner $mode $clock [mean_clock_arrival $clock] \
            [get_full_name $reference]]
    }
    close $file

    write_timing_model -library_name ${design}_${corner}_$mode -cell_name $design $out

    # The model writer keeps the SDC's derates in the input checks but
    # leaves them out of the clock-to-output arcs, which then came out 5%
    # fast late and 5% slow early against the flat timing. Those delays are
    # scaled by the global derates here, the late arcs by the late factor
    # and the early ones, which carry an sdf_cond, by the early factor.
    set derate {}
    foreach line $lines {
        if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-cell_delay\s+-net_delay\s*$} $line -> side value]} {
            dict set derate $side $value
        }
    }
    if {[dict size $derate] != 2} {
        error "no global early and late derate in $::env(HANDOFF_SDC)"
    }
    set file [open $out]
    set lines [split [read $file] \n]
    close $file
    set result {}
    set output 0
    set factor {}
    set table 0
    set scaled 0
    foreach line $lines {
        if {[regexp {^\s*pin\s*\(} $line]} {
            set output 0
        } elseif {[regexp {^\s*direction\s*:\s*output\s*;} $line]} {
            set output 1
        } elseif {$output && [regexp {^\s*timing\s*\(\s*\)} $line]} {
            set factor [dict get $derate late]
        } elseif {$output && [regexp {^\s*sdf_cond\s*:} $line]} {
            set factor [dict get $derate early]
        } elseif {$output && [regexp {^\s*cell_(rise|fall)\s*\(} $line]} {
            set table 1
        } elseif {$table && [regexp {^\s*\}\s*$} $line]} {
            set table 0
        } elseif {$table && [regexp {^\s*(values\s*\()?\"} $line]} {
            set line [regsub -all {[-0-9.]+(?:e[-+]?[0-9]+)?} $line {[format %.3f [expr {\0 * $factor}]]}]
            set line [subst -nobackslashes -novariables $line]
            incr scaled
        }
        lappend result $line
    }
    if {$scaled == 0} {
        error "no clock-to-output delay in $out"
    }
    set file [open $out w]
    puts -nonewline $file [join $result \n]
    close $file
    puts "clock-to-output delays scaled by [dict get $derate late] late and [dict get $derate early] early in $scaled table rows"
}
