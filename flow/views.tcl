# Timing view of the routed block at one corner

set build $::env(BUILD_DIR)
set views $build/views
set corner $::env(VIEW_CORNER)
file mkdir $views
set_thread_count $::env(NUM_THREADS)

# one corner a session
# With several corners loaded, every view would get the slow corner's
# clock-to-output.
read_liberty $::env(KIT_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
foreach view $::env(SRAM_LIBS) {
    read_liberty $view
}
read_db $build/9_final.odb
read_spef $build/9_final_$corner.spef

# read the constraints without the outside drivers
# The view must not count the clock port's driving cell into its arcs, so
# set_driving_cell does nothing in this session.
rename set_driving_cell ignored_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_clock_latency -source 0 [all_clocks]

# write the view
write_timing_model -library_name corvo_jd_$corner -cell_name $::env(DESIGN) $views/$::env(DESIGN)_$corner.lib
puts "views: $views/$::env(DESIGN)_$corner.lib"

