source flow/load.tcl

set db [ord::get_db]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en
}

# Each flop is rebuilt under its own name as the scan flop of the same drive
# and threshold (swapMaster refuses masters with more pins). SDFH has only QN,
# like the DFFHQN flops that synthesis is limited to, so the data pins and
# polarity stay as they are.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge drive vt]} {
        if {[regexp {^DFF|^DHL|^DLL} $name]} {
            lappend kept "[$inst getName] ($name)"
        }
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "scan swap: no scan flop for $name"
    }
    set inst_name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_en
    incr swapped
}
if {[llength $kept]} {
    error "scan swap: registers without a scan twin: [join [lrange $kept 0 9] {, }]"
}

# clock gates pass the clock in shift
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set se [$inst findITerm SE]
        set net [$se getNet]
        if {$net ne "NULL" && [$net getName] ne "scan_en"} {
            $se disconnect
        }
        $se connect $scan_en
        incr gates
    }
}
puts "scan swap: $swapped flops, $gates clock gates on scan_en"

save_stage
