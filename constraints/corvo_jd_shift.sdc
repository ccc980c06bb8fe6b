# Corvo-JD scan shift mode

# clocks
# In shift mode both clock ports carry the tester's 25 MHz clock in phase.
set core_period 40.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
set cfg_period 40.0
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]

# mode
# Shift through the scan multiplexers of every flop and clock gate.
set_case_analysis 1 [get_ports scan_en]
# Bypass the reset synchronizers so that the reset ports control the flops.
set_case_analysis 1 [get_ports test_mode]
# Hold the core reset inactive so that shifting cannot clear a flop.
set_case_analysis 1 [get_ports core_rst_n]
# Hold the register reset inactive so that shifting cannot clear a flop.
set_case_analysis 1 [get_ports cfg_rst_n]

# interface budgets outside the block: a quarter of the tester period
foreach interface {antenna parameters symbols registers} {
    set outside_delay($interface) [expr {0.25 * $core_period}]
}
set test_delay(core_clk) [expr {0.25 * $core_period}]
set test_delay(cfg_clk) [expr {0.25 * $cfg_period}]

source [file join [file dirname [info script]] corvo_jd_common.sdc]
