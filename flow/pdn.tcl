source flow/load.tcl

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, straps on M5 and M6, mesh on M8 and M9.
# M6 and M8 both run east-west, so sparse M7 straps under the M9 straps join
# them.
set rail_pitch $::env(PDN_RAIL_PITCH)
set strap_pitch $::env(PDN_STRAP_PITCH)
set mesh_pitch $::env(PDN_MESH_PITCH)
set mesh_width $::env(PDN_MESH_WIDTH)
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.576 -pitch $mesh_pitch -offset 2.528
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing 1.6 -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing 1.6 -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias from M6 to M7 and from M8 to M9 get a wider cut pitch: the default
# arrays break the V6 spacing rule and the M8/M9 wire rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macros: their M4 supply bars join the M5 straps that run over them
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo {0 0 0 0} -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Where an M5 strap runs along a macro's pin edge, the via stacks from the
# rails put M4 pads beside the pins and leave the router no way in (DRT-0073),
# so stacks centred within 0.2 um of the edge are taken out whole. The strap
# keeps its other vias.
set reach [expr {round(0.2 * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set west [expr {[$inst getOrient] ne "MY"}]
    set edge [expr {$west ? [$box xMin] : [$box xMax]}]
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire yMin] < [$box yMin] || [$wire yMax] > [$box yMax]} {
                    continue
                }
                set center [expr {([$wire xMin] + [$wire xMax]) / 2}]
                set outside [expr {$west ? $center < $edge && $center > $edge - $reach
                                         : $center > $edge && $center < $edge + $reach}]
                if {!$outside || [$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] ni {M3 M4}} {
                    continue
                }
                if {[$wire isVia]} {
                    set via [$wire getTechVia]
                    if {$via eq "NULL"} {
                        set via [$wire getBlockVia]
                    }
                    if {![regexp {^VIA(23|34|45)} [$via getName]]} {
                        continue
                    }
                }
                odb::dbSBox_destroy $wire
            }
        }
    }
}

# M8 and M9 come without resistance in the kit's RC table
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

check_power_grid -net VDD
check_power_grid -net VSS

save_stage
