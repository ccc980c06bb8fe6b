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
name = ["u_*.u_macro/addr0*", "u_*.u_macro/wmask0*", "u_*.u_macro/addr1*"]
reason = "the SRAMs' typical view limits addr0, wmask0 and addr1 to 0.04 ns, which no kit cell meets at the slow corner, nor the tie cells on the tied-off port's addr1 at any corner; the SDC holds them to its design limit of 0.75 ns"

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

# Register bus bits that the map never uses
[[allow]]
what = "unread_input"
names = ["cfg_araddr[0]", "cfg_araddr[1]", "cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_wdata[31]", "cfg_wdata[30]", "cfg_wdata[29]", "cfg_wdata[28]", "cfg_wdata[27]", "cfg_wdata[26]", "cfg_wdata[25]", "cfg_wdata[24]", "cfg_wdata[23]", "cfg_wdata[22]", "cfg_wdata[21]", "cfg_wdata[20]", "cfg_wdata[19]", "cfg_wdata[18]", "cfg_wdata[17]", "cfg_wdata[16]", "cfg_wdata[15]", "cfg_wdata[14]", "cfg_wdata[13]", "cfg_wdata[12]", "cfg_wdata[11]", "cfg_wdata[10]", "cfg_wdata[9]", "cfg_wdata[8]", "cfg_wdata[7]", "cfg_wdata[6]", "cfg_wdata[5]", "cfg_wdata[4]", "cfg_wstrb[1]", "cfg_wstrb[2]", "cfg_wstrb[3]"]
reason = "registers are word-aligned and every writable field lies in bits 3 to 0, so the low address bits, the upper data bits and the strobes of bytes 1 to 3 are not read (doc/interface.rst, Registers)"

[[allow]]
what = "constant_output"
names = ["cfg_rdata[16]", "cfg_rdata[18]", "cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[23]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[31]"]
reason = "these bits read 0 in every register of the map, the ID value 0x434A0001 included (doc/interface.rst, Registers)"

# A second bench of corvo_jd: the sym sink holds each slot's first field until the second
# field's decision feedback has started and takes it while that field's first group pass cancels
# and feeds forward, so the packer reads u_sd then and the first solve waits for it
# (doc/verification.rst, Late sink bench). The locked main bench has twelve runs.
[[extra_bench]]
top = "corvo_jd_late_tb"
files = ["tests/cases/late_sink/corvo_jd_late_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+case=workload", "+case=partial"]
