# Fill and detailed route

set build $::env(BUILD_DIR)
set reports $build/reports
set stage_input $build/7_global_route.odb
source flow/load_corners.tcl

# fill the rows
# Decap and fill cells go in before detailed routing, so that the router
# keeps its wires clear of them.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# route
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
set route_options [list -output_drc $reports/8_route_drc.rpt -drc_report_iter_step 10 \
    -droute_end_iter $::env(DETAIL_ROUTE_PASSES) -verbose 1]
detailed_route {*}$route_options
write_db $build/8_1_route.odb

# repair antennas that routing left
# Each round takes the fill out to make room for diodes and routes again.
# remove_fillers leaves the decap cells, so the fill is removed by name.
# A round can break nets that were clean. In run D9 the rounds routed
# net22391 and net4756 again and left met2 ratios of 789 and 428 against
# 400, where the first route had 19 and 26, so the rounds go on until the
# check is clean. The 10% margin also takes the nearest of the rest, 376 on
# met3 of net22391.
set block [ord::get_db_block]
proc antenna_rounds {} {
    global block route_options
    set rounds $::env(ANTENNA_ROUNDS)
    for {set round 1} {$round <= $rounds && [check_antennas] > 0} {incr round} {
        foreach inst [$block getInsts] {
            if {[string match FILLER_* [$inst getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        repair_antennas $::env(DIODE_CELL) -iterations 1 -ratio_margin 10
        check_placement -verbose
        filler_placement $::env(FILL_CELLS)
        global_connect
        detailed_route {*}$route_options
    }
}
antenna_rounds

# buffer the macro pins that the rounds leave and repair again
if {[check_antennas] > 0} {
    source flow/antenna_buffers.tcl
    antenna_rounds
}
set violations [check_antennas -report_file $reports/8_antennas.txt]

# stop on nets left over the limit
# The routed block is kept under another name for inspection, so that no
# later stage takes it.
if {$violations > 0} {
    write_db $build/8_2_antennas_left.odb
    error "detail route: $violations nets over the antenna ratio after $rounds rounds, see $reports/8_antennas.txt"
}

write_db $build/8_route.odb
report_design_area
