# Rows round the macros and well taps

set stage_input $::env(BUILD_DIR)/2_5_pins.odb
source flow/load.tcl

# cut rows under the macros and their halos
# Rows shorter than the tap distance would hold cells that no tap reaches.
set halo $::env(MACRO_HALO_UM)
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width $::env(ROW_MIN_WIDTH_UM)

# place the taps
tapcell -tapcell_master $::env(TAP_CELL) -distance $::env(TAP_DISTANCE_UM) -halo_width_x $halo -halo_width_y $halo
puts "tapcell: [llength [get_cells -quiet TAP_*]] taps"

write_db $::env(BUILD_DIR)/2_floorplan.odb
