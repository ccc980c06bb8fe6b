# Power grid

set stage_input $::env(BUILD_DIR)/2_floorplan.odb
source flow/load.tcl

# supply nets of the cells and the SRAMs
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name Core -power VPWR -ground VGND

# rails and straps over the cells
# The met5 straps are the block's supply pins. Their width and pitch, and the
# met4 pitch, follow from the static drop budget.
define_pdn_grid -name core -voltage_domains Core -pins $::env(SUPPLY_TOP_LAYER)
add_pdn_stripe -grid core -layer met1 -width $::env(RAIL_WIDTH_UM) -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(STRAP4_WIDTH_UM) -pitch $::env(STRAP4_PITCH_UM) \
    -offset [expr {$::env(STRAP4_PITCH_UM) / 2}]
add_pdn_stripe -grid core -layer $::env(SUPPLY_TOP_LAYER) -width $::env(STRAP5_WIDTH_UM) -pitch $::env(STRAP5_PITCH_UM) \
    -offset [expr {$::env(STRAP5_PITCH_UM) / 2}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers [list met4 $::env(SUPPLY_TOP_LAYER)]

# SRAMs: met4 stops at the halo, met5 crosses to the macros' met4 pins
set halo $::env(MACRO_HALO_UM)
define_pdn_grid -name sram -macro -cells $::env(SRAM_MACROS) -voltage_domains Core \
    -halo [list $halo $halo $halo $halo] -grid_over_boundary
add_pdn_connect -grid sram -layers [list met4 $::env(SUPPLY_TOP_LAYER)]

pdngen

# check every supply pin and the grid
# A cell whose supply pin is on no net, or a grid piece that reaches no pin,
# fails the stage.
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
            if {$unconnected <= 10} {
                puts "pdn: [$inst getName] [[$iterm getMTerm] getName] is on no supply net"
            }
        }
    }
}
if {$unconnected > 0} {
    error "pdn: $unconnected supply pins unconnected"
}
foreach net {VPWR VGND} {
    check_power_grid -net $net -error_file $::env(BUILD_DIR)/reports/3_power_grid_$net.rpt
}
puts "pdn: every supply pin connected, grid checked"

write_db $::env(BUILD_DIR)/3_pdn.odb
