# Corvo-JD constraints shared by the modes

# clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# core_clk
set_clock_uncertainty -setup 0.4 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# cfg_clk
set_clock_uncertainty -setup 0.4 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their own delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# drivers and loads outside the block
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# antenna samples on core_clk
set ports [get_ports {ant_tdata* ant_tvalid ant_tlast ant_tuser*}]
set_input_delay {*}$core_outside -max $outside_delay(antenna) $ports
set_input_delay {*}$core_outside -min 0 $ports
set ports [get_ports ant_tready]
set_output_delay {*}$core_outside -max $outside_delay(antenna) $ports
set_output_delay {*}$core_outside -min 0 $ports

# parameters on core_clk
set ports [get_ports {prm_tdata* prm_tvalid prm_tlast}]
set_input_delay {*}$core_outside -max $outside_delay(parameters) $ports
set_input_delay {*}$core_outside -min 0 $ports
set ports [get_ports prm_tready]
set_output_delay {*}$core_outside -max $outside_delay(parameters) $ports
set_output_delay {*}$core_outside -min 0 $ports

# soft symbols on core_clk
set ports [get_ports sym_tready]
set_input_delay {*}$core_outside -max $outside_delay(symbols) $ports
set_input_delay {*}$core_outside -min 0 $ports
set ports [get_ports {sym_tdata* sym_tvalid sym_tlast}]
set_output_delay {*}$core_outside -max $outside_delay(symbols) $ports
set_output_delay {*}$core_outside -min 0 $ports

# AXI4-Lite on cfg_clk
set ports [get_ports {cfg_awaddr* cfg_awvalid cfg_wdata* cfg_wstrb* cfg_wvalid cfg_bready cfg_araddr* cfg_arvalid cfg_rready}]
set_input_delay {*}$cfg_outside -max $outside_delay(registers) $ports
set_input_delay {*}$cfg_outside -min 0 $ports
set ports [get_ports {cfg_awready cfg_wready cfg_bresp* cfg_bvalid cfg_arready cfg_rdata* cfg_rresp* cfg_rvalid cfg_irq}]
set_output_delay {*}$cfg_outside -max $outside_delay(registers) $ports
set_output_delay {*}$cfg_outside -min 0 $ports

# test controls and the core_clk scan chains
set ports [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core_outside -max $test_delay(core_clk) $ports
set_input_delay {*}$core_outside -min 0 $ports
set ports [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core_outside -max $test_delay(core_clk) $ports
set_output_delay {*}$core_outside -min 0 $ports

# the cfg_clk scan chain
set ports [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_outside -max $test_delay(cfg_clk) $ports
set_input_delay {*}$cfg_outside -min 0 $ports
set ports [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_outside -max $test_delay(cfg_clk) $ports
set_output_delay {*}$cfg_outside -min 0 $ports

# resets
# core_rst_n is asynchronous to both clocks and enters only its reset_sync,
# which releases it on core_clk. Bound the wire to the synchronizer, and drop
# the hold check, which has no meaning for an asynchronous input.
set ports [get_ports core_rst_n]
set_input_delay {*}$core_outside -max $test_delay(core_clk) $ports
set_input_delay {*}$core_outside -min 0 $ports
# core_rst_n is asynchronous: bound it to one core_clk period from its outside
# delay, which holds the clock's latency once the tree is built.
set_max_delay $core_period -ignore_clock_latency -from $ports
# core_rst_n is asynchronous: no hold relation exists at its synchronizer.
set_false_path -hold -from $ports

# cfg_rst_n is asynchronous to both clocks and enters only its reset_sync,
# which releases it on cfg_clk.
set ports [get_ports cfg_rst_n]
set_input_delay {*}$cfg_outside -max $test_delay(cfg_clk) $ports
set_input_delay {*}$cfg_outside -min 0 $ports
# cfg_rst_n is asynchronous: bound it to one cfg_clk period from its outside
# delay, which holds the clock's latency once the tree is built.
set_max_delay $cfg_period -ignore_clock_latency -from $ports
# cfg_rst_n is asynchronous: no hold relation exists at its synchronizer.
set_false_path -hold -from $ports

# slew limit
# The SRAMs' typical view limits addr0 and wmask0 to 0.04 ns, which no kit
# cell meets at the slow corner. Those pins are held to this limit instead,
# and each is driven by a strong buffer close by. OpenSTA takes no pin as the
# object of this command, so the limit is set on the design.
set_max_transition 0.75 [current_design]
