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
N2's stages ran in one build folder over several makes, and the ECO revision is not rebuilt on it,
so the design is not signed off until one ``make signoff`` from a clean checkout passes for both
revisions (README, section Status). N4 read setup +0.108 ns at ss_100C_1v60, hold
+0.024 ns at ff_n40C_1v95 and +0.224 ns at ss, no pin over the slew, capacitance or fanout limits,
and no antenna net. The kit's DRC and LVS were clean with the SRAMs as black boxes, and the DRC did
not check density. The base revision's own checks (scan shift, four-state reset, clock report,
floorplan and utilization, SRAM read registers and loop reserve) passed in the same run. The timing,
power and IR figures rest in part on the SRAMs' typical views, so they are estimates (section
Estimates).

The ECO revision has not been rebuilt on N2's database. A trial of its layout stage there (run N5,
on N2's database from before the port-register stage) stopped after legalization with 303 cells
changed against the limit of 300, and after changes to its repair and loop sizing it reached the
global route with 297. The whole stage has not yet run on N2. The ECO revision's figures in this guide are therefore those of
release 1.0 (README): R2E's final database, built by the ECO script on R1's, the base of release
1.0, and its whole sign-off R3E at commit f1b4ac6, which ended in ``SIGNOFF PASS`` with setup
+0.043 ns at ss_100C_1v60, hold +0.032 ns at ff_n40C_1v95, no pin over the slew or capacitance
limits, 297 cells changed against the limit of 300, and the frozen check of ports, pins, outline
and clock tree passing against R1 (``runs/release.rst``). Release 1.0's RTL predates the mend of
commit 2ce0645 to the effective channels of a rejected parameter block
(``runs/rejected_run.rst``, section Cause), so the ECO views of release 1.0 carry that fault.
Take the base revision (N2 and N4) until the ECO revision is rebuilt on it.

The base's views are those of ``make views`` at commit 8b450aa on N2's database (N4), and the ECO
revision's those of R3E. Figures in this guide name the run that gave them.

Figures given without a run are targets of the specification, and what is seen at the ports and
registers is specified in :doc:`interface`.

Instances on the chip
---------------------

The three copies are identical and use the same views. Each copy needs its own clock and reset
connections, streams and register bus. The source of its parameter stream must sit beside its
notch, in which the channel-estimation processor's memories are placed. No port connects one copy
to another, so the copies can take their clocks from one source, as long as the limits below hold
at the pins of each copy. In release 1.0 the two revisions had the same abstract, so each copy could
take either one without a change to your floorplan. The base revision of N4 and the ECO revision
of release 1.0 have the same outline, notch and pin sides, but their pin positions have not been
compared (section Outline and pins).

Outline and pins
----------------

The outline is a rectangle of 3,395.72 um by 2,545.92 um (``die_area_um2`` 8.6452e+06 um2 in N4)
with a notch of 1,127.92 um by 1,014.56 um at the northeast corner, from (2,267.80, 1,531.36) to the
corner. The notch's figures are those of the abstract that ``make views`` wrote from N2's final
database (N4). No ECO abstract has been written on N2's base, and N4's abstract has not been
compared with those of release 1.0, which were written by the same pin script. In release 1.0 the
abstracts of both revisions, R1's and R3E's, gave the same size and were equal byte for byte, and
R3E's frozen check found no change of outline, pins or pin order against R1. The block has no cell,
wire or pin in the notch, and its abstract obstructs only the L, on every layer up to met5, so your
signals must be routed round the block or through the notch.

The sides below hold for the block placed in R0, as read from N4's abstract. The floorplan check of
every run holds the pins to these sides. The abstract gives each pin's position.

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
from sign-off's clocks check, N4 on N2's database for the base and R3E for the ECO revision.
``make clock-report`` reads the mean over all registers, with parasitics estimated from
placement: 3.224 ns at ss and 1.316 ns at ff for ``core_clk`` and 3.216 ns and 1.177 ns for
``cfg_clk`` in the base revision (N4), and 3.268 ns and 1.334 ns for ``core_clk`` and 3.220 ns
and 1.178 ns for ``cfg_clk`` in the ECO revision (R3E).

=============  ========================  ============  ============  ============
Clock          Revision (run)            ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
=============  ========================  ============  ============  ============
``core_clk``   base (N4)                 3.117 ns      1.724 ns      1.138 ns
``cfg_clk``    base (N4)                 3.144 ns      1.703 ns      1.128 ns
``core_clk``   ECO (R3E, release 1.0)    3.223 ns      1.790 ns      1.181 ns
``cfg_clk``    ECO (R3E, release 1.0)    3.137 ns      1.700 ns      1.126 ns
=============  ========================  ============  ============  ============

The repair rounds clock single registers earlier or later for useful skew, so the ``core_clk``
registers spread from 2.909 ns to 3.951 ns at ss in N4 (``make clock-report``). After the rounds,
the port-register stage moved the first flops of scan chains 10 and 11, which ``scan_in[10]`` and
``scan_in[11]`` make port registers, onto an earlier clock net of their own branch. In N4 the
``core_clk`` registers behind the ports lie within 0.394 ns of the mean at ss, 0.208 ns at tt and
0.127 ns at ff (``u_pack.sym_tdata[62]_reg``, early), and the ``cfg_clk`` ones within 0.018 ns at
ss. In R3E the figures at ss were 0.346 ns and 0.008 ns. Sign-off's clocks check allows 0.5 ns for
``core_clk`` and 0.8 ns for ``cfg_clk`` in function mode, and none of the 394 ``core_clk`` and 33
``cfg_clk`` port registers of N4 lies beyond it. The ECO revision keeps the tree of its base (R1's
in release 1.0) and adds three sinks to it.

The view check of each revision's views read the slack of the paths between the two clocks, with
both arriving together at the block's pins (estimates, with the same hold slack in shift mode):

===========================  ========================  ===========  ==========  ==========  ==========
Paths, function mode         Revision (run)            Setup at ss  Hold at ss  Hold at tt  Hold at ff
===========================  ========================  ===========  ==========  ==========  ==========
``core_clk`` to ``cfg_clk``  base (N4)                 9.280 ns     0.463 ns    0.224 ns    0.106 ns
``cfg_clk`` to ``core_clk``  base (N4)                 8.743 ns     1.196 ns    0.525 ns    0.309 ns
``core_clk`` to ``cfg_clk``  ECO (R3E, release 1.0)    8.754 ns     0.707 ns    0.350 ns    0.183 ns
``cfg_clk`` to ``core_clk``  ECO (R3E, release 1.0)    8.690 ns     1.142 ns    0.488 ns    0.288 ns
===========================  ========================  ===========  ==========  ==========  ==========

A skew between the two pins moves these figures one for one, so ``cfg_clk`` can reach its pin at
most 0.309 ns before and 0.106 ns after ``core_clk`` in the base revision (N4), and 0.288 ns before
and 0.183 ns after in the ECO revision (R3E). ff_n40C_1v95 binds. Because these margins are
estimates, deliver both clocks with the least skew that your tree can give.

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
``core_clk`` and ``u_cfg_rst.local_chain[0]_reg/CLK`` for ``cfg_clk``, in the ECO revision's (R3E,
release 1.0) ``u_solver.row_carry_im_q[76]_reg/CLK`` and ``u_csr.events[1]_reg/CLK``. Your registers
that talk to the ports must therefore be clocked with about the block's insertion delay given above.
A register of yours that is clocked earlier uses up hold margin at the port, and one clocked later
uses up setup margin.

The block is timed with a sky130_fd_sc_hd__buf_2 driving each input and a load of 10 fF on each
output. A weaker driver or a larger load on your side changes the port timing, which the Liberty
views give as tables. For two ports, the table below reads the views of N4 for the base and those of
R3E for the ECO revision, with the block's clock port as reference (estimates, in ns): the clock to
output interpolated linearly to 10 fF between the table points at 5.51 fF and 18.30 fF, and the
scalar setup and hold.

=================================  ==================  ===============  ===============  ===============
Port and arc, rise / fall          Run                 ss_100C_1v60     tt_025C_1v80     ff_n40C_1v95
=================================  ==================  ===============  ===============  ===============
``sym_tvalid`` clock to output     N4                  3.999 / 4.010    2.174 / 2.143    1.426 / 1.408
``sym_tvalid`` clock to output     R3E, release 1.0    4.616 / 4.695    2.503 / 2.501    1.634 / 1.631
``prm_tvalid`` setup               N4                  3.389 / 3.107    1.816 / 1.595    1.148 / 0.960
``prm_tvalid`` setup               R3E, release 1.0    2.805 / 2.700    1.274 / 1.155    0.725 / 0.725
``prm_tvalid`` hold                N4                  1.802 / 1.848    1.019 / 1.054    0.736 / 0.715
``prm_tvalid`` hold                R3E, release 1.0    1.928 / 1.906    1.141 / 1.106    0.782 / 0.737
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

======================================  ==================  ===================================
Figure                                  Base revision (N4)  ECO revision (R3E, release 1.0)
======================================  ==================  ===================================
power of one copy                       163.9 mW            164.4 mW
of which in the SRAM macros             108.20 mW           108.20 mW
three copies                            491.8 mW            493.2 mW
static drop on ``VPWR``                 0.116% (2.08 mV)    0.084% (1.51 mV)
static drop on ``VGND``                 0.130% (2.33 mV)    0.168% (3.02 mV)
share of the 2.5% limit (``VGND``)      5.2%                6.7%
======================================  ==================  ===================================

Every figure in the table is an estimate. N4 is the whole sign-off run of N2's final database,
and R3E that of release 1.0's ECO revision, built on R1's (``runs/release.rst``).

The specification allows 2.5% of the supply as static IR drop on each rail, and the drop in your
grid up to the block's pins adds to the block's own. The base revision takes 5.2% of the limit (N4)
and the ECO revision 6.7% (R3E), so your grid may drop at most 2.37% of the supply (42.7 mV at 1.80
V) with the base revision and 2.33% (42.0 mV) with the ECO revision, between the chip's supply and
the block's met5 pins. If your grid feeds the met5 straps only at the block's west and east edges,
the block's own drop rises to about 9 mV (0.5%) by the hand estimate in :doc:`floorplan`, section
Power grid, and your share falls to about 2.0%.

Scan
----

The block contains 16 scan chains, each on one clock. ``scan_in[i]`` feeds chain i and
``scan_out[i]`` ends it. To shift, set ``scan_en`` and ``test_mode`` to 1, hold both resets
inactive and run both clocks at 25 MHz in phase. ``scan_en`` is also the test enable of the five
clock gates. In the base revision chains 0 to 14 hold 460 flops each on ``core_clk`` and
chain 15 the 41 flops of ``cfg_clk`` (N2, ``build/flow/reports/scan_chains.json``). The ECO
revision of release 1.0 adds one flop to chains 8, 11 and 15 of R1's chains (R3E: 461, 461 and
42 flops). ``make scan-shift`` passed on N2's database among the own checks of N4, shifting
through every chain and every flop, and on the ECO revision's among those of R3E.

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
ECO           ``make eco-layout eco-views``       ``build/eco/flow/views/``  R3E, on R2E's final database
                                                                             (release 1.0)
============  ==================================  =========================  =============================

The SDC files are plain SDC. Every value is written out, and they source no file and use no Tcl
variable or procedure. They name the block's ports, the two reference registers and the SRAM
library cells of the derates. Both targets end with ``make view-check``, which reads each SDC
alone in OpenSTA with the kit's cell views, the netlist and each corner's SPEF, and stops on any
warning other than the black boxes of fill and tap cells. In N4, ``make views`` on
N2's final database (commit 8b450aa) checked setup 0.108 ns and hold 0.224 ns in function mode at
ss_100C_1v60, 3.695 ns and 0.092 ns at tt_025C_1v80, 4.949 ns and 0.024 ns at ff_n40C_1v95, and
17.415 ns of setup in shift mode at ss. The ECO views of R3E (commit f1b4ac6) checked setup
0.043 ns and hold 0.195 ns in function mode at ss_100C_1v60, 3.902 ns and 0.088 ns at
tt_025C_1v80, 5.000 ns and 0.032 ns at ff_n40C_1v95, and 17.857 ns of setup in shift mode at
ss. The sign-off runs N4 and R3E gave setup +0.108 ns and +0.043 ns at ss and hold +0.024 ns and
+0.032 ns at ff. The base revision's worst hold path at ff runs from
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
of the table above into ``build/eco/flow/views/`` (``make signoff`` does both halves). Release 1.0
built it on R1's final database (R2E) and its sign-off, R3E, ended in ``SIGNOFF PASS``. The ECO
revision has not been rebuilt on N2's database. A trial of the ECO layout stage there (run N5)
added 291 cells, resized 6 and moved 6, and stopped after legalization because the 303 changed
cells exceed the limit of 300. Since commits 2a867d3 and fb5499e the base drivers of changed nets
are held in the slew repair and the loop sizing resizes no base cell, and the stage reached the
global route with 297 cells, but it has not run whole. The
figures below are therefore release 1.0's.

Release 1.0's RTL predates the mend of commit 2ce0645 (``runs/rejected_run.rst``, section
Cause), so the ECO views of release 1.0 carry that fault. When a parameter header arrives while
the effective channels of a rejected block are still being formed, that run can end early or
about 1,024 cycles late, and every effective-channel tap of the next block can land one address
too high in ``u_wef``. Take the base revision (N2 and N4) until the ECO revision is rebuilt on it.

In release 1.0 nothing changed at the pins: R3E's frozen check found no change of ports, pins, pin
order, outline or clock tree against R1 beyond the three new clock sinks, and sign-off counted 297
changed cells against the limit of 300: 283 added, 8 resized and 6 moved. One of the resized cells
is a buffer of the base (``place32732``, buf_4 to buf_6 in place), which the sizing round took to
meet setup on a canceller path of the base that the change had slowed. The port budgets, drivers
and loads are those of the base revision. Its Liberty, SPEF, netlist and GDS are its own, so
replace the whole set of views when you change revision.

The three new sinks are scan flops, each placed on an existing clock leaf of its unit:
``u_csr.damp_reg`` on ``cfg_clk``, and ``u_loader.hdr_damp_reg`` and ``u_canc.damp_pass_q_reg``
on ``core_clk``.

In R3E the solver's loop keeps its one cycle with the damping in it: at ss_100C_1v60 the loop
multiplier has +0.415 ns, the band update +0.772 ns, the previous-symbol operand +1.529 ns and the
window from ``u_sd`` +9.857 ns (``make eco-loop-reserve``).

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
