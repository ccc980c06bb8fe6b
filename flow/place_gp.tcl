# Global placement

set stage_input $::env(BUILD_DIR)/3_pdn.odb
source flow/load.tcl

# signal and clock layers
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)

# keep tie cells apart
# A conb_1 that abuts some cells breaks the kit's npc.2 rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# weight the solver loop's nets
# The placer weights each net by the slack of its worst path (Timing-driven
# placement survey, section 3.1, static net weighting by slack). For this
# session only, the paths from and into the decision registers are held to the
# period less the loop's reserve and the setup uncertainty, so the loop's nets
# rank first. The placer does not read weights stored on the nets themselves.
set loop_registers [get_cells $::env(LOOP_REGISTER_PATTERN)]
set period [get_property [get_clocks core_clk] period]
set loop_budget [expr {$period - $::env(LOOP_RESERVE_NS) - 0.4}]
set_max_delay $loop_budget -from $loop_registers
set_max_delay $loop_budget -to $loop_registers
puts "place: [llength $loop_registers] decision registers held to $loop_budget ns"

# place for timing
# The timing-driven mode rebuffers the netlist at each reweighting and takes
# about 20 minutes at this size, so the CI run places by wire length alone.
if {$::env(GP_TIMING_DRIVEN)} {
    global_placement -timing_driven -density $::env(PLACE_DENSITY) \
        -timing_driven_net_reweight_overflow $::env(GP_REWEIGHT_OVERFLOW)
} else {
    global_placement -density $::env(PLACE_DENSITY)
}

write_db $::env(BUILD_DIR)/4_1_place_gp.odb
