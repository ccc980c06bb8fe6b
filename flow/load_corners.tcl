# Views at the slow and fast corners for the stages after placement

set_thread_count $::env(NUM_THREADS)

# corners
# The SRAMs have a typical view only, so the same view serves both corners.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    read_liberty -corner $corner $::env(KIT_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
    foreach view $::env(SRAM_LIBS) {
        read_liberty -corner $corner $view
    }
}

# design from the previous stage
read_db $stage_input

# keep the flow off cells that break routing or need other supplies
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]

# wire parasitics
source flow/wire_rc.tcl
