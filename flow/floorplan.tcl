# Outline, rows and tracks

source flow/load.tcl
set build $::env(BUILD_DIR)
check_constraints $build/reports/2_check_setup.txt

# size the outline from the macros and the cell area estimate
set macro_area 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
}
set shape [dict create]
foreach line [split [exec $::env(PYTHON) flow/outline.py $macro_area] "\n"] {
    dict set shape [lindex $line 0] [lrange $line 1 end]
}
puts [format "floorplan: macros %.0f um2, cell estimate %s um2" $macro_area $::env(PLACED_CELL_AREA_UM2)]
puts [format "floorplan: L core %s um2 for %s um2 at the target" [dict get $shape l_core_area] [dict get $shape l_area_target]]

# make the die, rows and tracks
initialize_floorplan -site $::env(PLACE_SITE) -die_area [dict get $shape die] -core_area [dict get $shape core]
source $::env(PLATFORM_DIR)/make_tracks.tcl

write_db $build/2_1_init.odb
