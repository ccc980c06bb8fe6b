# Constraints of the routed block for one mode

set build $::env(BUILD_DIR)
set mode $::env(VIEW_MODE)
set_thread_count $::env(NUM_THREADS)

# load every view corner
# The port budgets count from the register whose clock arrival lies nearest
# the mean, and one file serves every corner, so that register is chosen with
# all the view corners loaded.
define_corners {*}$::env(VIEW_CORNERS)
foreach corner $::env(VIEW_CORNERS) {
    read_liberty -corner $corner $::env(KIT_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
    foreach view $::env(SRAM_LIBS) {
        read_liberty -corner $corner $view
    }
}
read_db $build/9_final.odb
foreach corner $::env(VIEW_CORNERS) {
    read_spef -corner $corner $build/9_final_$corner.spef
}

# read the mode as sign-off reads it
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN)_$mode.sdc

# write it with every value resolved
set path $build/views/$::env(DESIGN)_$mode.sdc
write_sdc -no_timestamp $path

# drop the repeated SRAM derates
# The SRAM view is read once a corner under one library name, so write_sdc
# gives each derate once a corner.
set channel [open $path]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set kept {}
set repeats 0
foreach line $lines {
    if {[string match {set_timing_derate *} $line] && $line in $kept} {
        incr repeats
        continue
    }
    lappend kept $line
}
set channel [open $path w]
puts $channel [join $kept \n]
close $channel
puts "views: $path, $repeats repeated derates dropped"
