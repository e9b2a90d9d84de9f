source flow/load.tcl

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, straps on M5 and M6, M7 links, and a mesh
# on M8 and M9. M6 and M8 both run east-west, so M7 straps join them at
# every crossing.
set rail_pitch $::env(PDN_RAIL_PITCH)
set strap_pitch $::env(PDN_STRAP_PITCH)
set link_pitch $::env(PDN_LINK_PITCH)
set mesh_pitch $::env(PDN_MESH_PITCH)
set mesh_width $::env(PDN_MESH_WIDTH)
set bar_pitch $::env(PDN_BAR_PITCH)
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.576 -pitch $link_pitch -offset 2.528
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing 1.1 -pitch $bar_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing 1.6 -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias from M6 to M7 and from M8 to M9 get a wider cut pitch: the default
# arrays break the V6 spacing rule and the M8/M9 wire rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macros draw their current through 14 to 54 M4 bars a net. The core grid's
# straps stop at a macro's edge, so each macro gets straps of its own from
# M5 to M7 that pick up every bar at several points and reach the M8 mesh
# above it. The register files along the west edge get M6 straps only at
# the core's pitch, which keeps M6 free for the pins' routes across them.
set macro_pitch $::env(PDN_MACRO_PITCH)
set macro_offset $::env(PDN_MACRO_OFFSET)
set half [expr {$macro_pitch / 2}]
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram7_256x32 fakeram7_256x34 fakeram_32x46} \
    -orient {R0 MY} -halo {0 0 0 0}
add_pdn_stripe -grid srams -layer M5 -width 0.216 -spacing [expr {$half - 0.216}] -pitch $macro_pitch \
    -offset $macro_offset
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing [expr {$half - 0.288}] -pitch $macro_pitch \
    -offset $macro_offset
add_pdn_stripe -grid srams -layer M7 -width 0.544 -spacing [expr {$half - 0.544}] -pitch [expr {2 * $macro_pitch}] \
    -offset $macro_offset
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid srams -layers {M7 M8}

define_pdn_grid -name register_files -voltage_domains CORE -macro -cells {fakeregfile_64x64} \
    -orient {R0 MY} -halo {0 0 0 0}
add_pdn_stripe -grid register_files -layer M5 -width 0.216 -spacing [expr {$half - 0.216}] \
    -pitch $macro_pitch -offset $macro_offset
add_pdn_stripe -grid register_files -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid register_files -layer M7 -width 0.544 -spacing [expr {$half - 0.544}] \
    -pitch [expr {2 * $macro_pitch}] -offset $macro_offset
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid register_files -layers {M7 M8}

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
