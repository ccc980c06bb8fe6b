Corvo-JD integration
====================

Corvo-JD is hardened once, as a block with an L-shaped outline, and the uplink baseband chip
places three copies of it, one per carrier. It comes in two revisions with the same outline, ports
and port budgets: the base revision, and the damped-feedback ECO revision described at the end of
this guide.

The base revision's final database is that of run N2. Its three repair rounds ran at commit 41fc981,
and its port-register stage (``make ports``) and final stage at commit 8b450aa. Its whole sign-off,
run N4 (``make signoff-base SIGNOFF_FLAGS=--record NUM_THREADS=8`` at commit 8b450aa on that
database), ended in ``SIGNOFF PASS`` with 29 checks passed and five not applicable to the block.
Run N8's base half (``make signoff`` at commit d1067bb) repeated N4 with the same figures. N2's
stages ran in one build folder over several makes, and so did the ECO revision's on it, so the
design is not signed off until one ``make signoff`` from a clean checkout passes for both
revisions (README, section Status). N4 read setup +0.108 ns at ss_100C_1v60, hold
+0.024 ns at ff_n40C_1v95 and +0.224 ns at ss, no pin over the slew, capacitance or fanout limits,
and no antenna net. The kit's DRC and LVS were clean with the SRAMs as black boxes, and the DRC did
not check density. The base revision's own checks (scan shift, four-state reset, clock report,
floorplan and utilization, SRAM read registers and loop reserve) passed in the same run. The timing,
power and IR figures rest in part on the SRAMs' typical views, so they are estimates (section
Estimates).

The ECO revision is built by its script on N2's final database. Run N8 (``make signoff
SIGNOFF_FLAGS=--record NUM_THREADS=8`` at commit d1067bb) wrote its routed layout, and run N9
(``make signoff-eco SIGNOFF_FLAGS=--record NUM_THREADS=8`` at commit a767e17) kept that layout and
ran the sizing, now in two rounds, and the final stage, views, own checks and whole sign-off after
it. The ECO revision of that run is called N9E in this guide. Its sign-off ended in ``SIGNOFF
PASS`` with 30 checks passed and four not applicable. N9E read setup +0.094 ns at ss_100C_1v60,
hold +0.024 ns at ff_n40C_1v95 and +0.225 ns at ss, no pin over the slew, capacitance or fanout
limits, and no antenna net. It counted 300 cells changed against the limit of 300, and its frozen
check of ports, pins, pin order, outline and clock tree passed against N2. DRC and LVS passed as
for the base. The ECO revision's own checks passed with the solver loop held to zero slack
(``runs/rejected_run.rst``, sections Run N8 and Run N9).

The base's views are those of ``make views`` at commit 8b450aa on N2's database (N4), and the ECO
revision's those of ``make eco-views`` at commit a767e17 on N9E's final database (N9). Figures in
this guide name the run that gave them.

Figures given without a run are targets of the specification, and what is seen at the ports and
registers is specified in :doc:`interface`.

Instances on the chip
---------------------

The three copies are identical and use the same views. Each copy needs its own clock and reset
connections, streams and register bus. The source of its parameter stream must sit beside its
notch, in which the channel-estimation processor's memories are placed. No port connects one copy
to another, so the copies can take their clocks from one source, as long as the limits below hold
at the pins of each copy. The two revisions have the same abstract (N4 and N9E), so each copy can
take either one without a change to your floorplan.

Outline and pins
----------------

The outline is a rectangle of 3,395.72 um by 2,545.92 um (``die_area_um2`` 8.6452e+06 um2 in N4)
with a notch of 1,127.92 um by 1,014.56 um at the northeast corner, from (2,267.80, 1,531.36) to the
corner. The notch's figures are those of the abstract that ``make views`` wrote from N2's final
database (N4). The ECO revision's abstract (N9E, ``build/eco/flow/views/corvo_jd.lef``) is equal
byte for byte to the base's (N4, ``build/flow/views/corvo_jd.lef``), and N9E's frozen check found
no change of ports, pins, pin order or outline against N2. N4's abstract has not been compared
with those of release 1.0, which were written by the same pin script. The block has no cell,
wire or pin in the notch, and its abstract obstructs only the L, on every layer up to met5, so your
signals must be routed round the block or through the notch.

The sides below hold for the block placed in R0, as read from N4's abstract, which N9E's equals.
The floorplan check of every run holds the pins to these sides. The abstract gives each pin's
position.

======================================================  ===============================  =============
Ports                                                   Side                             Layer
======================================================  ===============================  =============
``ant_*``                                               west                             met3
``prm_*``                                               notch's west edge (17 pins) and  met3 and met2
                                                        south edge (18 pins)
``sym_*``                                               south                            met2
``cfg_*``, ``cfg_clk``, ``cfg_rst_n``                   east, below the notch            met3
``core_clk``, ``core_rst_n``                            south, near the middle           met2
``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``   south, at the west end           met2
``VPWR``, ``VGND``                                      horizontal straps over the L     met5
======================================================  ===============================  =============

Clocks
------

============  =============================================  ==========================  ===================
Clock         Source                                         Function mode               Shift mode
============  =============================================  ==========================  ===================
``core_clk``  the chip's clock                               13.333 ns (75 MHz)          40 ns (25 MHz)
``cfg_clk``   ``core_clk`` divided by two outside the block  26.667 ns, 50% duty cycle   40 ns, in phase
                                                                                         with ``core_clk``
============  =============================================  ==========================  ===================

At the block's pins, every rising edge of ``cfg_clk`` must coincide with a rising edge of
``core_clk``, and its falling edge with the next one. Both clocks are defined at time zero at the
pins. The block times the paths between the two clocks as synchronous, with no synchronizer
between them, so you must deliver the divided clock itself to ``cfg_clk`` (not a clock enable).
In shift mode both ports run at 25 MHz in phase, so the divider must be bypassed while
``test_mode`` is 1.

The block contains its own clock tree. The mean arrivals at its registers are these (estimates),
from sign-off's clocks check, N4 on N2's database for the base and N9E for the ECO revision.
``make clock-report`` reads the mean over all registers, with parasitics estimated from
placement: 3.224 ns at ss and 1.316 ns at ff for ``core_clk`` and 3.216 ns and 1.177 ns for
``cfg_clk`` in the base revision (N4), and the same four figures in the ECO revision (N9E).

=============  ========================  ============  ============  ============
Clock          Revision (run)            ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
=============  ========================  ============  ============  ============
``core_clk``   base (N4)                 3.117 ns      1.724 ns      1.138 ns
``cfg_clk``    base (N4)                 3.144 ns      1.703 ns      1.128 ns
``core_clk``   ECO (N9E)                 3.121 ns      1.725 ns      1.139 ns
``cfg_clk``    ECO (N9E)                 3.143 ns      1.703 ns      1.128 ns
=============  ========================  ============  ============  ============

The repair rounds clock single registers earlier or later for useful skew, so the ``core_clk``
registers spread from 2.909 ns to 3.951 ns at ss in N4 (``make clock-report``). After the rounds,
the port-register stage moved the first flops of scan chains 10 and 11, which ``scan_in[10]`` and
``scan_in[11]`` make port registers, onto an earlier clock net of their own branch. In N4 the
``core_clk`` registers behind the ports lie within 0.394 ns of the mean at ss, 0.208 ns at tt and
0.127 ns at ff (``u_pack.sym_tdata[62]_reg``, early), and the ``cfg_clk`` ones within 0.018 ns at
ss. In N9E the ``core_clk`` figures are 0.396 ns at ss, 0.209 ns at tt and 0.128 ns at ff (the
same register), and the ``cfg_clk`` one is 0.020 ns at ss. Sign-off's clocks check allows 0.5 ns
for ``core_clk`` and 0.8 ns for ``cfg_clk`` in function mode, and none of the port registers lies
beyond it (394 on ``core_clk`` and 33 on ``cfg_clk`` in N4, 395 and 34 in N9E). The ECO revision
keeps the tree of its base (N2's) and adds three sinks to it.

The view check of each revision's views read the slack of the paths between the two clocks, with
both arriving together at the block's pins (estimates, with the same hold slack in shift mode):

===========================  ========================  ===========  ==========  ==========  ==========
Paths, function mode         Revision (run)            Setup at ss  Hold at ss  Hold at tt  Hold at ff
===========================  ========================  ===========  ==========  ==========  ==========
``core_clk`` to ``cfg_clk``  base (N4)                 9.280 ns     0.463 ns    0.224 ns    0.106 ns
``cfg_clk`` to ``core_clk``  base (N4)                 8.743 ns     1.196 ns    0.525 ns    0.309 ns
``core_clk`` to ``cfg_clk``  ECO (N9E)                 9.274 ns     0.471 ns    0.228 ns    0.106 ns
``cfg_clk`` to ``core_clk``  ECO (N9E)                 8.667 ns     1.193 ns    0.524 ns    0.309 ns
===========================  ========================  ===========  ==========  ==========  ==========

A skew between the two pins moves these figures one for one, so ``cfg_clk`` can reach its pin at
most 0.309 ns before and 0.106 ns after ``core_clk`` in either revision (N4 and N9E). ff_n40C_1v95
binds. Because these margins are estimates, deliver both clocks with the least skew that your tree
can give.

Resets
------

==============  ============  ========================  ==========================  ==========================
Port            Domain        Assertion                 Release                     Minimum length
==============  ============  ========================  ==========================  ==========================
``core_rst_n``  ``core_clk``  active low, asynchronous  through two ``core_clk``    16 ``core_clk`` cycles
                                                        flops inside the block      (213.3 ns)
``cfg_rst_n``   ``cfg_clk``   active low, asynchronous  through two ``cfg_clk``     16 ``core_clk`` cycles
                                                        flops inside the block      (8 ``cfg_clk`` cycles)
==============  ============  ========================  ==========================  ==========================

You can assert each reset at any time, alone or together with the other, and you need not align
its release with either clock. Both clocks must run for the whole minimum length, which covers
both two-flop chains, the crossing of each reset to the other domain and one more edge there.
What a reset of one domain alone does, and the first cycle at which each port accepts a transfer
after release, are given in :doc:`interface`, section Resets. In ``test_mode`` the synchronizers
are bypassed so that scan controls the resets, and both resets must be held inactive (high)
during shift.

Port budgets
------------

Every interface is constrained by an external delay, the part of the clock period that is used
outside the block. Your logic that drives or receives a port must fit within it, including the
skew between your register and the block's pin. The same delay applies to inputs and outputs, and
the minimum external delay is 0 ns. The figures are locked in ``signoff/corvo_jd.limits.toml``
and set in ``constraints/corvo_jd_func.sdc`` and ``constraints/corvo_jd_shift.sdc``.

======================================  ============  ==================  ====================
Ports                                   Clock         External delay      Share of the period
======================================  ============  ==================  ====================
``ant_*``                               ``core_clk``  6.0 ns              45%
``prm_*``                               ``core_clk``  4.7 ns              35%
``sym_*``                               ``core_clk``  5.3 ns              40%
``cfg_*``                               ``cfg_clk``   13.3 ns             50%
resets, ``scan_*``, ``test_mode``       own clock     3.333 or 6.667 ns   25%
every port in shift mode                              10 ns               25%
======================================  ============  ==================  ====================

``scan_in[15]``, ``scan_out[15]`` and ``cfg_rst_n`` belong to ``cfg_clk``, the other test ports
and ``core_rst_n`` to ``core_clk``. The resets are also held to one period from the pin to their
synchronizer, with no hold check.

The external delays count from the clock arrival at one register of the block whose arrival lies
nearest the mean at all three corners (``-reference_pin`` in the SDC), picked from each revision's
own database. In the base revision's views (N4) these are ``u_canc.lower_re_q[118]_reg/CLK`` for
``core_clk`` and ``u_cfg_rst.local_chain[0]_reg/CLK`` for ``cfg_clk``, in the ECO revision's
(N9E) the same ``u_canc.lower_re_q[118]_reg/CLK`` and ``u_cfg_rst.registered_chain[1]_reg/CLK``.
Your registers
that talk to the ports must therefore be clocked with about the block's insertion delay given above.
A register of yours that is clocked earlier uses up hold margin at the port, and one clocked later
uses up setup margin.

The block is timed with a sky130_fd_sc_hd__buf_2 driving each input and a load of 10 fF on each
output. A weaker driver or a larger load on your side changes the port timing, which the Liberty
views give as tables. For two ports, the table below reads the views of N4 for the base and those of
N9E for the ECO revision, with the block's clock port as reference (estimates, in ns): the clock to
output interpolated linearly to 10 fF between the table points at 5.51 fF and 18.30 fF, and the
scalar setup and hold.

=================================  ==================  ===============  ===============  ===============
Port and arc, rise / fall          Run                 ss_100C_1v60     tt_025C_1v80     ff_n40C_1v95
=================================  ==================  ===============  ===============  ===============
``sym_tvalid`` clock to output     N4                  3.999 / 4.010    2.174 / 2.143    1.426 / 1.408
``sym_tvalid`` clock to output     N9E                 4.000 / 4.011    2.174 / 2.144    1.426 / 1.408
``prm_tvalid`` setup               N4                  3.389 / 3.107    1.816 / 1.595    1.148 / 0.960
``prm_tvalid`` setup               N9E                 3.384 / 3.109    1.814 / 1.594    1.147 / 0.959
``prm_tvalid`` hold                N4                  1.802 / 1.848    1.019 / 1.054    0.736 / 0.715
``prm_tvalid`` hold                N9E                 1.817 / 1.864    1.028 / 1.063    0.741 / 0.720
=================================  ==================  ===============  ===============  ===============

Each Liberty view is written in a session that has only its own corner loaded, so the fast view
carries the fast clock to output. Time hold at the top with the ff_n40C_1v95 view and setup with
the ss_100C_1v60 view.

The parameter stream leaves the least time outside the block, because its source sits in the
notch beside the ``prm`` pins. Each copy must therefore be placed with the source of its
parameter stream at its notch.

Power and IR drop
-----------------

The block has one supply net and one ground net, ``VPWR`` and ``VGND``, to which the SRAM macros'
``vccd1`` and ``vssd1`` are joined. The grid has met1 rails, vertical met4 straps and horizontal
met5 straps at a pitch of 54.4 um for each net, and met5 crosses the macros. Connect the chip's
grid to the block's met5 straps, which are the power pins of the abstract.

The power is that of the testbench's sustained workload at tt_025C_1v80. The static drop is the
block's own, fed over the whole length of its met5 pins.

======================================  ==================  ==================
Figure                                  Base revision (N4)  ECO revision (N9E)
======================================  ==================  ==================
power of one copy                       163.9 mW            164.1 mW
of which in the SRAM macros             108.20 mW           108.20 mW
three copies                            491.8 mW            492.2 mW
static drop on ``VPWR``                 0.116% (2.08 mV)    0.115% (2.08 mV)
static drop on ``VGND``                 0.130% (2.33 mV)    0.132% (2.38 mV)
share of the 2.5% limit (``VGND``)      5.2%                5.3%
======================================  ==================  ==================

Every figure in the table is an estimate. N4 is the whole sign-off run of N2's final database,
and N9E that of the ECO revision built on it (``runs/rejected_run.rst``, section Run N9).

The specification allows 2.5% of the supply as static IR drop on each rail, and the drop in your
grid up to the block's pins adds to the block's own. The base revision takes 5.2% of the limit (N4)
and the ECO revision 5.3% (N9E), so your grid may drop at most 2.37% of the supply with either
revision (42.7 mV at 1.80 V with the base revision and 42.6 mV with the ECO revision), between the
chip's supply and the block's met5 pins. If your grid feeds the met5 straps only at the block's
west and east edges, the block's own drop rises to about 9 mV (0.5%) by the hand estimate in
:doc:`floorplan`, section Power grid, and your share falls to about 2.0%.

Scan
----

The block contains 16 scan chains, each on one clock. ``scan_in[i]`` feeds chain i and
``scan_out[i]`` ends it. To shift, set ``scan_en`` and ``test_mode`` to 1, hold both resets
inactive and run both clocks at 25 MHz in phase. ``scan_en`` is also the test enable of the five
clock gates. In the base revision chains 0 to 14 hold 460 flops each on ``core_clk`` and
chain 15 the 41 flops of ``cfg_clk`` (N2, ``build/flow/reports/scan_chains.json``). The ECO
revision adds one flop each to chains 7, 12 and 15 of N2's chains, which then hold 461, 461 and 42
flops (N9E, ``build/eco/flow/reports/scan_chains.json``). ``make scan-shift`` passed on N2's
database among the own checks of N4, shifting through every chain and every flop, and on N9E's
database among the own checks of N9.

In the RTL ``scan_out`` is tied low, because the chains are stitched in the layout. Use the
netlist view of the revision for a scan simulation.

Hand-off views
--------------

Each revision has one set of views, which serves all three copies.

============  ==================================================  ==================================
View          Files                                               Contents
============  ==================================================  ==================================
Layout        ``corvo_jd.gds``                                    the full layout, SRAMs included
Abstract      ``corvo_jd.lef``                                    L outline, pins, obstructions over
                                                                  the L on every used layer
Timing        ``corvo_jd_ss_100C_1v60.lib``,                      port timing, one file a corner
              ``corvo_jd_tt_025C_1v80.lib``,
              ``corvo_jd_ff_n40C_1v95.lib``
Netlist       ``corvo_jd.v``, ``corvo_jd_power.v``                final netlist with the scan chains
                                                                  stitched, without and with
                                                                  supply pins
Parasitics    ``corvo_jd_ss_100C_1v60.spef``,                     extracted with the kit's max,
              ``corvo_jd_tt_025C_1v80.spef``,                     nominal and min rules
              ``corvo_jd_ff_n40C_1v95.spef``
Constraints   ``corvo_jd_func.sdc``, ``corvo_jd_shift.sdc``       the block's constraints by mode
============  ==================================================  ==================================

``corvo_jd_raw.lef`` in the same folder is the abstract before the notch is cut out of its
obstructions. Do not use it.

============  ==================================  =========================  =============================
Revision      Make target                         Folder                     Last written
============  ==================================  =========================  =============================
base          ``make views``                      ``build/flow/views/``      N4, on N2's final database
ECO           ``make eco-layout eco-views``       ``build/eco/flow/views/``  N9, on N9E's final database,
                                                                             built on N2's
============  ==================================  =========================  =============================

The SDC files are plain SDC. Every value is written out, and they source no file and use no Tcl
variable or procedure. They name the block's ports, the two reference registers and the SRAM
library cells of the derates. Both targets end with ``make view-check``, which reads each SDC
alone in OpenSTA with the kit's cell views, the netlist and each corner's SPEF, and stops on any
warning other than the black boxes of fill and tap cells. In N4, ``make views`` on
N2's final database (commit 8b450aa) checked setup 0.108 ns and hold 0.224 ns in function mode at
ss_100C_1v60, 3.695 ns and 0.092 ns at tt_025C_1v80, 4.949 ns and 0.024 ns at ff_n40C_1v95, and
17.415 ns of setup in shift mode at ss. In N9, ``make eco-views`` on N9E's final database
(commit a767e17) checked setup 0.094 ns and hold 0.225 ns in function mode at ss_100C_1v60,
3.694 ns and 0.092 ns at tt_025C_1v80, 4.948 ns and 0.024 ns at ff_n40C_1v95, and 17.412 ns of
setup in shift mode at ss. The sign-off runs N4 and N9E gave setup +0.108 ns and +0.094 ns at ss
and hold +0.024 ns at ff in both. The worst hold path at ff of either revision runs from
``u_solver.g_band[1].term_q[101]_reg`` to the scan input of ``term_q[4]_reg``, since the
port-register stage clocks the first of the two registers earlier.

ECO revision
------------

The ECO revision adds damped feedback (:doc:`specification`, section Damped feedback (ECO)). Field
trials decide whether it replaces the base revision, and until then the base revision is the one
to use. The revision can be told by its registers (:doc:`interface`, section Registers):

=========================  =========================  ==================================
Register bit               Base revision              ECO revision
=========================  =========================  ==================================
``CONFIG`` [8]             0 (``CONFIG`` = LANES)     1 (``CONFIG`` = 0x100 + LANES)
``CTRL`` [0] ``DAMP``      reserved, reads 0          read-write, reset 0
=========================  =========================  ==================================

``DAMP`` is copied when a slot's header is accepted, so a write takes effect from the next slot.
With ``DAMP`` at 0, its reset value, the specification gives the ECO revision the decisions of the
base revision.

The ECO is a script on the base revision's final database. To take it, build the base revision to
its final database in ``build/flow`` and run ``make eco-layout eco-views``, which writes the views
of the table above into ``build/eco/flow/views/`` (``make signoff`` does both halves). The
script changes and routes the netlist, and then sizes the new cells in two rounds, each on the
extraction of the one before. On N2's final database, run N8 wrote the routed layout, but its one
sizing round left setup at -0.107 ns and 8 pins over the slew limit, and its sign-off failed. N9
kept N8's routed layout, ran the two rounds of commit a767e17 and everything after them, and its
sign-off (N9E) ended in ``SIGNOFF PASS`` (``runs/rejected_run.rst``, sections Run N8 and Run
N9). The ECO views of release 1.0 predate the mend of commit 2ce0645 (``runs/rejected_run.rst``,
section Cause), and N9E's replace them.

Nothing changes at the pins. N9E's frozen check found no change of ports, pins, pin order, outline
or clock tree against N2 beyond the three new clock sinks, and sign-off counted 300 changed cells
against the limit of 300: 297 added, 2 resized and 1 moved, with 887 nets routed again. The two
resized cells are buffers of the base on the canceller's path from ``u_canc.column_tag_q[14]_reg``
through the damped parts into ``u_canc.g_row[6].operand_lower_q[13]_reg``, which the change had
slowed. The first sizing round took ``place17613`` from buf_2 to buf_4 in place, and the second
took ``place34083`` from buf_4 to buf_6 and shifted it west by its growth, so it also counts as
moved. The rounds resized or moved no other base cell (``build/eco/flow/logs/9_eco_post_1.log`` and
``9_eco_post_2.log``). The port budgets, drivers and loads are those of the base revision. Its
Liberty, SPEF, netlist and GDS are its own, so replace the whole set of views when you change
revision.

The three new sinks are scan flops, each placed on an existing clock leaf of its unit and
stitched into a chain of its clock (N9E):

===========================  ============  =======================  =====
Register                     Clock         Clock net                Chain
===========================  ============  =======================  =====
``u_csr.damp_reg``           ``cfg_clk``   ``clknet_cfg_clk_0``     15
``u_loader.hdr_damp_reg``    ``core_clk``  ``clknet_loader_2_0``    12
``u_canc.damp_pass_q_reg``   ``core_clk``  ``clknet_canc_2_2_2``    7
===========================  ============  =======================  =====

In N9E the solver's loop keeps its one cycle with the damping in it: at ss_100C_1v60 the loop
multiplier has +0.357 ns (from ``u_solver.decision_q[3]_reg``), the band update +2.298 ns, the
previous-symbol operand +2.987 ns and the window from ``u_sd`` +7.463 ns (``make
eco-loop-reserve``).

Estimates
---------

The kit gives the SRAM macros at the typical corner only. The flow and the views use that typical
view at every corner, with a derate of 10% on the macros' own delays. The SRAMs' clock pins load
the block's clock tree and their delays lie on internal paths, so every timing figure in this
guide and in the views rests in part on that view and is an estimate. These figures are
estimates:

* the clock arrivals, the slack between the clocks and the block's internal setup and hold
* the arcs of the Liberty views of both revisions, and the figures quoted from them above
* the power of one copy and of three copies, in which the 8 mW that the specification assigns to
  each SRAM is added to its typical view's own figure
* the IR drop and its share of the limit
