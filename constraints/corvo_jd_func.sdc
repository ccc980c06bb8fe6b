# Corvo-JD functional mode

# clocks
set core_period 13.333
create_clock -name core_clk -period $core_period [get_ports core_clk]

# cfg_clk is core_clk divided by two outside the block, and its rising edges
# fall on every second rising edge of core_clk, so both start at time zero.
set cfg_period [expr {2 * $core_period}]
create_clock -name cfg_clk -period $cfg_period -waveform [list 0 [expr {$cfg_period / 2}]] [get_ports cfg_clk]

# mode
# Scan and the reset bypass are off in operation.
set_case_analysis 0 [get_ports scan_en]
# Scan and the reset bypass are off in operation.
set_case_analysis 0 [get_ports test_mode]

# interface budgets outside the block
array set outside_delay {
    antenna 6.0
    parameters 4.7
    symbols 5.3
    registers 13.3
}
set test_delay(core_clk) [expr {0.25 * $core_period}]
set test_delay(cfg_clk) [expr {0.25 * $cfg_period}]

source [file join [file dirname [info script]] corvo_jd_common.sdc]
