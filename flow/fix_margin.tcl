set timing_corners {SS FF}
source flow/load.tcl
read_modes
read_spef $::env(FIX_PARASITICS)

# setup slack at SS of every flip-flop D pin, for the spare cells' reach
set out [open $::env(FIX_MARGIN) w]
puts $out "pin\tsetup_ss_ps"
foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if {[string match spare_* $name] || ![string match */D $name]} {
        continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack eq ""} {
        continue
    }
    puts $out [format "%s\t%.1f" $name $slack]
}
close $out
