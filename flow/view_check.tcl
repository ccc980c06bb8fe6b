# Hand-off constraints read alone at one corner

set views $::env(BUILD_DIR)/views
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)

# read the kit's cell views and the netlist
read_liberty $::env(KIT_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
foreach view $::env(SRAM_LIB_SOURCES) {
    read_liberty $view
}
read_verilog $views/$::env(DESIGN).v
link_design $::env(DESIGN)
read_spef $views/$::env(DESIGN)_$corner.spef

# read the mode's constraints and time them
read_sdc $views/$::env(DESIGN)_$mode.sdc
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
set setup [worst_slack -max]
set hold [worst_slack -min]
puts "view-check: $mode at $corner, [llength [all_clocks]] clocks, setup [format %.3f $setup] ns, hold [format %.3f $hold] ns"

# report the slack between the two clocks
# It bounds the skew between the clock pins that the block tolerates.
foreach {launch capture} {core_clk cfg_clk cfg_clk core_clk} {
    foreach side {max min} {
        set found [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side]
        if {[llength $found] == 0} {
            error "view-check: no path from $launch to $capture"
        }
        puts "view-check: $mode at $corner, $launch to $capture, $side slack [format %.3f [get_property [lindex $found 0] slack]] ns"
    }
}
