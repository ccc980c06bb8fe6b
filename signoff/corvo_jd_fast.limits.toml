# Corvo-JD joint detector, 76.8 MHz grade: the specification's limits
kind = "block"
kit = "sky130hd"
cells = 76000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 8.0 }

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 26.042
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 13.021
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.port]]
name = "ant_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "prm_*"
modes = ["func"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 13.3]
output_ns = [0.0, 13.3]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# Slot cycles on the requirements' line through 34,000 at 8 lanes and 38,000 at 6
[[goal]]
figure = "slot_cycles_over_line"
value = "bench_slot_cycles - (22000 + 96000 / bench_lanes)"
max = 0

# Outline at RTL freeze: the L over which cells, taps and macros fill 45%, drawn as its bounding rectangle
[[goal]]
figure = "die_area_um2"
max = 8650000
