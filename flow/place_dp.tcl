# Repair and detailed placement

set stage_input $::env(BUILD_DIR)/4_place_gp.odb
source flow/load.tcl
set reports $::env(BUILD_DIR)/reports

# check the constraints on the stitched netlist
check_constraints $reports/5_check_setup.txt

# free the scan enable
# Case analysis holds scan_en constant, and repair would then leave its net,
# with a load on every flop, unbuffered. The flow times it as a signal, which
# also times the shift paths; the sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

# signal and clock layers
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
estimate_parasitics -placement

# buffer the ports and repair slew, capacitance and fanout
# test_mode is freed for this repair alone, so that its net to the reset
# bypass multiplexers is buffered too. Left free for timing repair, it would
# time every reset recovery check from its port.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER_CELL)
unset_case_analysis [get_ports test_mode]
repair_design -max_utilization 100 -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]

# repair setup on the placed estimate
# The decision registers need the loop's reserve for the ECO, more slack than
# the SDC asks. For this repair only, paths from and into them are held to the
# period less the reserve and the setup uncertainty, so that their gates are
# sized up too (run D6 left two OR3_1 cells of 0.8 to 0.96 ns on the loop).
set loop_registers [get_cells $::env(LOOP_REGISTER_PATTERN)]
set loop_budget [expr {[get_property [get_clocks core_clk] period] - $::env(LOOP_RESERVE_NS) - 0.4}]
set_max_delay $loop_budget -from $loop_registers
set_max_delay $loop_budget -to $loop_registers
repair_timing -setup -skip_last_gasp -max_utilization 100
unset_path_exceptions -setup -from $loop_registers
unset_path_exceptions -setup -to $loop_registers

# legalize
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
optimize_mirroring
estimate_parasitics -placement
write_db $::env(BUILD_DIR)/5_place_dp.odb

# timing at the slow corner on the placed estimate, in functional mode
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/5_setup.txt
report_checks -path_delay max -through [get_pins $::env(LOOP_REGISTER_PATTERN)/Q] -group_path_count 5 -digits 3 > $reports/5_loop.txt
report_checks -path_delay max -to [get_pins $::env(LOOP_REGISTER_PATTERN)/D] -group_path_count 5 -digits 3 > $reports/5_loop_in.txt
report_worst_slack -max -digits 3
report_tns -max -digits 3
puts "place: loop slack [lindex [exec grep -m1 slack $reports/5_loop.txt] 0] ns from the decision registers, [lindex [exec grep -m1 slack $reports/5_loop_in.txt] 0] ns into them"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_electrical.txt
set handle [open $reports/5_electrical.txt]
puts "place: [regexp -all {VIOLATED} [read $handle]] slew, capacitance and fanout violations"
close $handle

# slew at the SRAM address and write mask pins
set handle [open $reports/5_sram_pins.txt w]
set worst 0
foreach pin [get_pins {*.u_macro/addr0[*] *.u_macro/wmask0[*]}] {
    set slew [get_property $pin slew_max]
    puts $handle "[get_full_name $pin] $slew"
    set worst [expr {max($worst, $slew)}]
}
close $handle
puts "place: worst SRAM addr0/wmask0 slew $worst ns"

# load on the SRAM read data pins
set worst 0
foreach pin [get_pins {*.u_macro/dout0[*]}] {
    sta::redirect_string_begin
    report_net -digits 5 [get_full_name [get_nets -of_objects $pin]]
    regexp {Total capacitance: (?:[0-9.]+-)?([0-9.]+)} [sta::redirect_string_end] -> load
    set worst [expr {max($worst, $load)}]
}
puts "place: worst SRAM dout0 load [format %.2f [expr {$worst * 1000}]] fF"

# utilization and congestion
report_design_area
global_route -congestion_report_file $reports/5_congestion.rpt -allow_congestion -verbose
