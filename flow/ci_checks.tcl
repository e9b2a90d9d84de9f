source flow/load.tcl
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

set failures {}

# every endpoint constrained
with_output_to_variable unconstrained {check_setup -unconstrained_endpoints -verbose}
if {[string trim $unconstrained] ne ""} {
    puts $unconstrained
    lappend failures "unconstrained endpoints or clocks (check_setup)"
}

# macros legal: placed and fixed, R0 or MY, inside the core, apart from each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend failures "macro $name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name leaves the core"
    }
    foreach {other other_box} $macros {
        if {min([$box xMax], [lindex $other_box 2]) > max([$box xMin], [lindex $other_box 0])
            && min([$box yMax], [lindex $other_box 3]) > max([$box yMin], [lindex $other_box 1])} {
            lappend failures "macro $name overlaps $other"
        }
    }
    lappend macros $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}

# every supply pin on its net
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
            if {$open <= 10} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {$open} {
    lappend failures "$open supply pins unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "power grid $net: $message"
    }
}

report_tns
report_wns

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    error "ci checks: [llength $failures] failures"
}
puts "ci checks: pass"
