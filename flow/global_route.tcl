# Global route, repair on its parasitics and antenna repair

set build $::env(BUILD_DIR)
set reports $build/reports
set stage_input $build/6_cts.odb
source flow/load_corners.tcl
source flow/reports.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]

# signal and clock layers
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)

# reserve room on met1
# Without an adjustment the router put most wires on met1 and met2, and
# detailed routing began with 92,000 violations, 61,000 of them met1 shorts,
# and cleared a tenth of them a pass. Adjustments on every layer round the one
# or two tracks of gcells beside the macros and the die edge down to none,
# and the router then detoured long nets and clock nets around them.
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# route, with few rounds against overflow
# The channel above u_sd is open at both ends, and its east mouth and the gcells
# on the macro's pin edge overflow by one or two tracks. The stock 50 rounds
# cleared most of that by sending nets out of the west end and round u_mf0 and
# u_mf1, up to 4 mm out of their way, and the canceller's clock with them
# (setup -12.94 ns and hold -0.304 ns before repair on the tree of run C11).
# With 10 rounds the worst was -3.92 ns and +0.034 ns, and 58 gcells were left
# one or two tracks over, for detailed routing to settle.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -congestion_iterations $::env(ROUTE_CONGESTION_ROUNDS) \
    -congestion_report_file $reports/7_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_corners 7_global_route_before_repair

# repair slew and capacitance on the routed estimate at both corners
repair_design -max_utilization 100 -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_iterations $::env(ROUTE_CONGESTION_ROUNDS) -allow_congestion -congestion_report_file $reports/7_congestion_repair_design.rpt
estimate_parasitics -global_routing
report_corners 7_global_route_repair_design

# repair setup on the routed estimate
# The routed estimate of run D9 came within 0.03 ns of the extracted slack, so
# the margin is small. The repair is bounded in passes, because on the
# estimate of run G6 it had not ended its first pass over 708 endpoints after
# 25 minutes. The loop's paths are held to their reserve, as at placement.
set loop_registers [get_cells $::env(LOOP_REGISTER_PATTERN)]
set loop_budget [expr {[get_property [get_clocks core_clk] period] - $::env(LOOP_RESERVE_NS) - 0.4}]
set_max_delay $loop_budget -from $loop_registers
set_max_delay $loop_budget -to $loop_registers
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN_NS) -max_passes $::env(ROUTE_SETUP_PASSES) \
    -skip_last_gasp -skip_buffer_removal -max_utilization 100
unset_path_exceptions -setup -from $loop_registers
unset_path_exceptions -setup -to $loop_registers
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_iterations $::env(ROUTE_CONGESTION_ROUNDS) -allow_congestion -congestion_report_file $reports/7_congestion_repair_setup.rpt
estimate_parasitics -global_routing
report_corners 7_global_route_repair_setup

# repair hold on the routed estimate
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_utilization 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_iterations $::env(ROUTE_CONGESTION_ROUNDS) -allow_congestion -congestion_report_file $reports/7_congestion_repair_timing.rpt

# protect the gates from antennas
# The margin covers the detours of detailed routing. It cannot cover a run
# that detailed routing puts on another layer (net22391 of run D9 went from
# 40 on met2 in the guides to 789 routed), which the detail route stage
# repairs.
repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin 30 -allow_congestion

# repair slew and capacitance again on the nets that took diodes
# Each diode adds about 1 fF after the repair above, and the hold buffers come
# after it too. In run D9, 178 of the 211 slew violations left at the end of
# this stage were on diode pins, and the sign-off run found 149 of its 309.
estimate_parasitics -global_routing
repair_design -max_utilization 100 -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_iterations $::env(ROUTE_CONGESTION_ROUNDS) -allow_congestion -congestion_report_file $reports/7_congestion_repair_diodes.rpt
check_placement -verbose
check_antennas -report_file $reports/7_antennas.txt

# figures
estimate_parasitics -global_routing
write_db $build/7_global_route.odb
report_corners 7_global_route
report_clocks 7_global_route
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_electrical.txt
report_design_area
