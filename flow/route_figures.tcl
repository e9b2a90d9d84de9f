# The kit has no antenna rules, so this only confirms that none apply.
set antennas [check_antennas -report_file $reports/antenna.rpt]

# every signal net with two or more pins has wire
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
foreach net [lrange $unrouted 0 19] {
    puts "unrouted: $net"
}

# routed timing of both modes at both corners, from extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $reports/$::env(DESIGN).spef
read_spef $reports/$::env(DESIGN).spef
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -scenes SS_func > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -scenes FF_func > $reports/hold.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -scenes SS > $reports/hold_shift.rpt
report_clock_latency -scenes SS_func > $reports/clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# figures for the routing check of the CI
set violations 0
set drc [open $reports/drc.rpt]
foreach line [split [read $drc] \n] {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $drc
set summary [open $reports/route.tsv w]
puts $summary "figure\tvalue"
puts $summary "unrouted_nets\t[llength $unrouted]"
puts $summary "router_violations\t$violations"
puts $summary "antenna_violations\t$antennas"
foreach corner $timing_corners {
    foreach {mode scene} [list func ${corner}_func shift $corner] {
        foreach {check delay} {setup max hold min} {
            set slacks [lmap path [find_timing_paths -path_delay $delay -scenes $scene] {get_property $path slack}]
            puts $summary "${check}_slack_${mode}_$corner\t[format %.2f [tcl::mathfunc::min {*}$slacks]]"
        }
    }
}
close $summary
