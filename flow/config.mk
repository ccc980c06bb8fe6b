# Flow settings by stage

# Kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
KIT_LIB_DIR ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
SLOW_LIB = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
CORNERS = ss_100C_1v60 ff_n40C_1v95
SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LEF_SOURCES = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
SRAM_LIB_SOURCES = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_TT_1p8V_25C.lib)
# An AND2_0 that abuts an O21AI or a decap breaks the kit's npc.2 rule (four
# markers in the whole run W2).
DONT_USE_CELLS = sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__and2_0

# Synthesis
DESIGN = corvo_jd
SYNTH_LIB = $(SLOW_LIB)
ABC_DELAY_PS = 8000
ABC_DRIVER_CELL = sky130_fd_sc_hd__buf_2
ABC_LOAD_FF = 10
TIE_CELL = sky130_fd_sc_hd__conb_1
PORT_BUFFER_CELL = sky130_fd_sc_hd__buf_2
# ABC underrates these three- and four-input cells at the slow corner, where
# they take 0.8 to 2.5 ns; without them the solver loop gained 2 ns. The OR3
# cells took 0.8 to 0.96 ns each, twice on the loop's worst path in run D6.
SYNTH_DONT_USE = *__xor3_* *__xnor3_* *__maj3_* *__or4_* *__or4b_* *__and4b_* *__or3_* *__or3b_*
SYNTH_FLOPS = sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__dfstp_1
SYNTH_PARAMETERS =
DUPLICATE_REGISTERS = u_solver.decision_*

# Floorplan
UTILIZATION_L_PCT = 45
PLACED_CELL_AREA_UM2 = 880000
OUTLINE_ASPECT = 1.335
NOTCH_WIDTH_FRACTION = 0.3333
NOTCH_HEIGHT_FRACTION = 0.4
CORE_MARGIN_UM = 5.52
DFE_CHANNEL_UM = 200
MACRO_HALO_UM = 10
MACRO_CHANNEL_UM = 100
PLACE_SITE = unithd
TAP_CELL = sky130_fd_sc_hd__tapvpwrvgnd_1
TAP_DISTANCE_UM = 14
ROW_MIN_WIDTH_UM = 14
PIN_DEPTH_UM = 1.5
SCAN_CHAINS = 16

# Power grid
RAIL_WIDTH_UM = 0.48
STRAP4_WIDTH_UM = 1.6
STRAP4_PITCH_UM = 108.8
STRAP5_WIDTH_UM = 3.2
STRAP5_PITCH_UM = 54.4

# Placement
PLACE_DENSITY = 0.55
LOOP_RESERVE_NS = 2.5
GP_TIMING_DRIVEN ?= 1
GP_REWEIGHT_OVERFLOW = 30
LOOP_REGISTER_PATTERN = u_solver.decision_*
ROUTING_LAYERS = met1-met4
CLOCK_ROUTING_LAYERS = met3-met4
SUPPLY_TOP_LAYER = met5
NUM_THREADS ?= 8

# Clock tree
CTS_BUFFER = sky130_fd_sc_hd__clkbuf_16
CTS_LEAF_BUFFER = sky130_fd_sc_hd__clkbuf_16
CTS_DELAY_BUFFER = sky130_fd_sc_hd__clkbuf_4
CTS_SRAM_BUFFER = sky130_fd_sc_hd__clkbuf_4
CTS_SRAM_FEED_UM = 150
CTS_LEAF_SINKS = 18
CTS_LEAF_SPAN_UM = 250
CTS_FANOUT = 6
CTS_MATCH_NS = 0.1
CTS_SETUP_MARGIN_NS = 0.25
HOLD_MARGIN_NS = 0.05

# Routing
ROUTE_ADJUSTMENTS = met1 0.5
ROUTE_CONGESTION_ROUNDS = 10
ROUTE_SETUP_MARGIN_NS = 0.05
ROUTE_SETUP_PASSES = 4
DETAIL_ROUTE_PASSES = 20
DIODE_CELL = sky130_fd_sc_hd__diode_2
# The checks of run D9 found 141, 13 and 2 nets, and the two rounds then
# allowed left the last 2 for sign-off.
ANTENNA_ROUNDS = 4
# buffer beside a macro pin that the rounds leave over the antenna ratio
ANTENNA_BUFFER_CELL = sky130_fd_sc_hd__buf_4
FILL_CELLS = sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1

# ECO on the routed block
# The repair may add, resize, move or remove at most this many cells.
ECO_CELL_LIMIT = 750
# Every round takes out a rebuffer cell that is the only load of a net whose
# pins lie within this span (flow/eco_unchain.tcl).
ECO_UNCHAIN_UM = 50
# A register is clocked earlier or later only if it keeps this much setup
# slack at its other pin, which covers the stub that the extraction has not
# seen. It joins the input net of its leaf buffer only within the reach and
# below the slew, which keeps its clock pin under the 0.15 ns limit at tt.
# A delay cell adds at most ECO_SKEW_DELAY_NS at ss (0.15 to 0.21 ns on D14).
# A moved register's clock pin keeps at most ECO_SKEW_SLEW_NS at ss, with its
# net's extracted wire and the stubs as a lumped load, and at most
# ECO_SKEW_NET_MOVES registers join one net (40 on one net in run E15 gave
# 0.227 ns at tt; 12 on another gave 0.148 ns).
ECO_SKEW_SLACK_NS = 0.3
ECO_SKEW_REACH_UM = 40
ECO_SKEW_SLEW_NS = 0.2
ECO_SKEW_NET_MOVES = 10
ECO_SKEW_DELAY_CELL = sky130_fd_sc_hd__clkbuf_1
ECO_SKEW_DELAY_NS = 0.22
# The ECO is rejected if a register clock pin passes this slew at ss, the tt
# limit of 0.15 ns scaled by the ss to tt ratio of 1.45 seen in run W7.
ECO_CLOCK_PIN_SLEW_NS = 0.217

# Second ECO round on the first round's extraction
# Sizing on extracted wire took run E17's -0.364 ns to -0.001 ns with 5
# cells, so the margin covers the pins that move. The limit bounds the
# cells that the round adds, resizes or moves. Where the first round is
# rejected, this round starts from the routed database and takes the first
# round's share: in run N1 its slew repair changed 195 cells and its sizing
# 122 more, over a limit of 300, so the limit is the first round's.
ECO_ROUND2_SETUP_MARGIN_NS = 0.1
ECO_ROUND2_CELL_LIMIT = 750
# A clock net whose worst load is over this slew at ss gets a repeater.
ECO_ROUND2_CLOCK_SLEW_NS = 0.7
ECO_ROUND2_CLOCK_REPEATER = sky130_fd_sc_hd__clkbuf_16
ECO_ROUND2_HOLD_MARGIN_NS = 0.02


# Third ECO round on the second round's extraction
# Round 2 left setup 0.089 ns short on 2 endpoints and 14 slew pins on two
# nets (run E20). The round moves clocks for useful skew and sizes only what
# still fails, since sizing to a margin changed 114 nets whose routes cost
# more than the margin in a trial (E21). A signal net driven by one of these
# buffers gets a repeater over the slew limit at ss, and the nets that the
# detailed route leaves are routed again in their own guides.
ECO_ROUND3_SETUP_MARGIN_NS = 0
ECO_ROUND3_CELL_LIMIT = 300
ECO_ROUND3_CLOCK_SLEW_NS = 0.7
ECO_ROUND3_CLOCK_REPEATER = sky130_fd_sc_hd__clkbuf_16
ECO_ROUND3_HOLD_MARGIN_NS = 0.02
ECO_ROUND3_SIGNAL_SLEW_NS = 0.75
ECO_ROUND3_SIGNAL_DRIVERS = sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16
ECO_ROUND3_SIGNAL_REPEATER = sky130_fd_sc_hd__buf_16
ECO_ROUND3_SLEW_AFTER_SETUP = 1
ECO_ROUND3_SKEW = 1
# A register clocked later keeps this slack at its output. The round acts on
# extracted wire and the delayed register's paths keep their routes, so this
# is half the first round's margin. At 0.3 ns the delay that
# u_canc.lower_re_q[21]_reg needs was refused (0.444 ns at its Q on E20).
ECO_ROUND3_SKEW_SLACK_NS = 0.15
ECO_ROUND3_CLEAN_GUIDES = keep

# Port registers after the rounds
# Sign-off's clocks check holds each register on a port path within 0.5 ns of
# its clock's mean arrival at every corner. In run N2 rounds 2 and 3 repeated
# the trunk of the solver's first branch, where the first flops of scan
# chains 10 and 11 sit, which put them 0.773 ns late at ss. A register over
# ECO_PORTS_SKEW_NS joins the clock net of its own branch whose nearest pin
# within the reach arrives nearest the mean, keeping the skew step's slew and
# slack bounds, and hold is repaired to the rounds' margin.
ECO_PORTS_SKEW_NS = 0.45
ECO_PORTS_REACH_UM = 60
ECO_PORTS_HOLD_MARGIN_NS = 0.02

# Final views
EXTRACTION_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
KLAYOUT_TECH = $(PLATFORM_DIR)/sky130hd.lyt
CELL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)

# Hand-off views
# The final stage extracts every view corner, each with the kit's rules in the
# same place of the list, and the timing corners are among them.
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_EXTRACTION_RULES = $(foreach r,max nom min,$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(r).calibre)
VIEW_MODES = func shift
