# Corvo-JD joint detector, base revision
include = "signoff/corvo_jd.limits.toml"
design = "design.json"
patience = 4

# cfg_clk is core_clk divided by two outside the block, with aligned rising edges
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/9_final.odb"
gds = "build/flow/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/corvo_jd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corvo_jd_shift.sdc"]

# The flow's copies of the SRAM views state a gate area on each input pin
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["u_*.u_macro/addr0*", "u_*.u_macro/wmask0*"]
reason = "the SRAMs' typical view limits addr0 and wmask0 to 0.04 ns, which no kit cell meets at the slow corner; the SDC holds them to its design limit of 0.75 ns"

# Scan chains are stitched in the layout; functional mode holds the enables low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the 16 chains are stitched by placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, released through the two-flop chains of reset_sync in each domain"
