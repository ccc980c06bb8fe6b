# Legal placement for the floorplan check

set stage_input $::env(BUILD_DIR)/4_place_gp.odb
source flow/load.tcl

# legalize the global placement as it stands, without repair
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

write_db $::env(BUILD_DIR)/4_legal.odb
