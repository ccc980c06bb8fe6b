Corvo-JD integration
====================

Corvo-JD is hardened once, as a block with an L-shaped outline, and the uplink baseband chip
places three copies of it, one per carrier. It comes in two revisions with the same outline, pins
and port budgets: the base revision, and the damped-feedback ECO revision described at the end
of this guide.

The base revision is signed off. Its final database is that of run E22, the third of the ECO
rounds on the routed block (``runs/closure_round3.rst``), and the whole sign-off run on it, W10,
ended in ``SIGNOFF PASS``: setup +0.027 ns at ss_100C_1v60, hold +0.035 ns at ff_n40C_1v95 and
+0.206 ns at ss, no pin over the slew or capacitance limits, no antenna net, and the kit's DRC and
LVS clean with the SRAMs as black boxes. The ECO revision is signed off too: the whole sign-off run
of its layout of run DF20 ended in ``SIGNOFF PASS`` (``runs/eco_layout.rst``), with setup
+0.017 ns at ss_100C_1v60, hold +0.032 ns at ff_n40C_1v95, no pin over the slew or capacitance
limits, 296 cells changed against the limit of 300, and the frozen check of ports, pins, outline
and clock tree passing. The figures in this guide come from those databases, which the chain
built step by step.

A ``make signoff`` on a clean checkout of commit 049f0d1 (run R1, ``runs/release.rst``) rebuilt
the base revision and signed it off, also with sign-off's release bars: setup +0.005 ns at
ss_100C_1v60, hold +0.035 ns at ff_n40C_1v95, power 164.3 mW and static drop 0.167% on VGND.
Its second repair round differs from E22's chain, so R1's database is the one that make
rebuilds, and ``make views`` on it gave the same clock-crossing margins as E22's views (0.182 ns
and 0.288 ns of hold between the clocks at ff). The ECO revision has not yet been signed off on
R1's base, and release 1.0 is not marked (README). Until it is, take the views of a revision
from the run that signed it off and named here.
Figures given without a run are targets of the specification, and what is seen at the ports and
registers is specified in :doc:`interface`.

Instances on the chip
---------------------

The three copies are identical and use the same views. Each copy needs its own clock and reset
connections, streams and register bus. The source of its parameter stream must sit beside its
notch, in which the channel-estimation processor's memories are placed. No port connects one copy
to another, so the copies can take their clocks from one source, as long as the limits below hold
at the pins of each copy. Because the two revisions have the same abstract, each copy can take
either one without a change to your floorplan.

Outline and pins
----------------

The outline is a rectangle of 3,395.72 um by 2,545.92 um (``die_area_um2`` 8,645,230 um2 in W8)
with a notch of 1,127.92 um by 1,014.56 um at the northeast corner, from (2,267.80, 1,531.36) to
the corner. These are the figures of the abstract that run V2 wrote from E17's final database,
which equals DF4's line for line, and DF4's sign-off found no change of outline or pins against
D14. The block has no cell, wire or pin in the notch, and its abstract obstructs only the L, on
every layer up to met5, so your signals must be routed round the block or through the notch.

The sides below hold for the block placed in R0, as read from V2's abstract. The abstract gives
each pin's position.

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

The block contains its own clock tree. The mean register arrivals are these (estimates), for the
base revision from the timing report of E17's final stage, which gives none at tt_025C_1v80, and
for the ECO revision from DF20's final timing at ss and ff and from DF18's sign-off at tt (DF20
keeps DF18's clock tree and sinks).

=============  ===================  ============  ============  ============
Clock          Revision (run)       ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
=============  ===================  ============  ============  ============
``core_clk``   base (E17)           3.219 ns      n/a           1.179 ns
``cfg_clk``    base (E17)           3.137 ns      n/a           1.126 ns
``core_clk``   ECO (DF20; DF18)     3.222 ns      1.790 ns      1.180 ns
``cfg_clk``    ECO (DF20; DF18)     3.137 ns      1.700 ns      1.126 ns
=============  ===================  ============  ============  ============

E17's skew step clocks 110 registers earlier and 125 later, and its ``core_clk`` registers
spread from 2.766 ns to 4.208 ns at ss, against 2.869 ns to 3.609 ns in D14. The ECO revision
keeps the base's tree (E22's since run DF13) and adds three sinks to it. In DF4, on D14, the registers behind the ports lie within
0.347 ns of the mean at ss for ``core_clk`` and 0.008 ns for ``cfg_clk``.

The view check of run V2 read the slack of the paths between the two clocks, with both arriving
together at the block's pins (estimates, with the same hold slack in shift mode):

===========================  ===========  ==========  ==========  ==========
Paths, function mode         Setup at ss  Hold at ss  Hold at tt  Hold at ff
===========================  ===========  ==========  ==========  ==========
``core_clk`` to ``cfg_clk``  8.759 ns     0.706 ns    0.349 ns    0.182 ns
``cfg_clk`` to ``core_clk``  8.751 ns     1.142 ns    0.488 ns    0.288 ns
===========================  ===========  ==========  ==========  ==========

A skew between the two pins moves these figures one for one, so in V2 ``cfg_clk`` can reach its
pin at most 0.288 ns before and 0.182 ns after ``core_clk`` (ff_n40C_1v95 binds), and in DF4's
views 0.290 ns before and 0.179 ns after. Because these margins are estimates, deliver both
clocks with the least skew that your tree can give.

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
nearest the mean at all three corners (``-reference_pin`` in the SDC), picked from each
revision's own database. In V2 these are ``u_canc.digits_q[44]_reg/CLK`` for ``core_clk`` and
``u_axil.rresp[0]_reg/CLK`` for ``cfg_clk``, in DF4 ``u_solver.row_sum_im_q[32]_reg/CLK`` and
``u_csr.events[1]_reg/CLK``. Your registers that talk to the ports must therefore be clocked
with about the block's insertion delay given above. A register of yours that is clocked earlier
uses up hold margin at the port, and one clocked later uses up setup margin.

The block is timed with a sky130_fd_sc_hd__buf_2 driving each input and a load of 10 fF on each
output. A weaker driver or a larger load on your side changes the port timing, which the Liberty
views give as tables. For two ports, the table below reads the views of V2 and DF4 with the
block's clock port as reference (estimates, in ns): the clock to output interpolated linearly to
10 fF between the table points at 5.51 fF and 18.30 fF, and the scalar setup and hold.

=================================  =====  ===============  ===============  ===============
Port and arc, rise / fall          Run    ss_100C_1v60     tt_025C_1v80     ff_n40C_1v95
=================================  =====  ===============  ===============  ===============
``sym_tvalid`` clock to output     V2     4.616 / 4.695    2.504 / 2.503    1.636 / 1.633
``sym_tvalid`` clock to output     DF4    4.612 / 4.707    2.503 / 2.511    1.634 / 1.635
``prm_tvalid`` setup               V2     2.805 / 2.700    1.274 / 1.155    0.736 / 0.725
``prm_tvalid`` setup               DF4    2.853 / 2.731    1.300 / 1.173    0.740 / 0.734
``prm_tvalid`` hold                V2     1.924 / 1.905    1.134 / 1.104    0.779 / 0.736
``prm_tvalid`` hold                DF4    1.886 / 1.871    1.121 / 1.085    0.771 / 0.728
=================================  =====  ===============  ===============  ===============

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

======================================  =========================  ==========================
Figure                                  Base revision              ECO revision (DF20)
======================================  =========================  ==========================
power of one copy                       164.3 mW (W10)             164.4 mW
of which in the SRAM macros             108.20 mW (W8)             not read (108.20 mW, DF4)
three copies                            492.9 mW (W10)             493.3 mW
static drop on ``VPWR``                 0.084% (1.51 mV, W10)      0.084% (1.51 mV)
static drop on ``VGND``                 0.167% (3.00 mV, W10)      0.168% (3.02 mV)
share of the 2.5% limit (``VGND``)      6.7%                       6.7%
======================================  =========================  ==========================

Every figure in the table is an estimate. W10 is the whole sign-off run on E22's final
database and W8 the one on E17's; DF20 is the ECO revision's sign-off run on E22's, and DF4's ran
on D14's.

The specification allows 2.5% of the supply as static IR drop on each rail, and the drop in your
grid up to the block's pins adds to the block's own. Each revision takes about 6.7% of the limit, so
your grid may drop at most 2.33% of the supply (42.0 mV at 1.80 V) between the chip's supply and
the block's met5 pins. If your grid feeds the met5 straps only at the block's west and east
edges, the block's own drop rises to about 9 mV (0.5%) by the hand estimate in
:doc:`floorplan`, section Power grid, and your share falls to about 2.0%.

Scan
----

The block contains 16 scan chains, each on one clock. ``scan_in[i]`` feeds chain i and
``scan_out[i]`` ends it. To shift, set ``scan_en`` and ``test_mode`` to 1, hold both resets
inactive and run both clocks at 25 MHz in phase. ``scan_en`` is also the test enable of the five
clock gates. In the base revision chains 0 to 14 hold 459 or 460 flops on ``core_clk`` and
chain 15 the 41 flops of ``cfg_clk`` (``build/flow/reports/scan_chains.json``), and the ECO revision adds one
flop to chains 8, 11 and 15 (DF20: 461, 461 and 42 flops). ``make scan-shift`` passed on E22's
final database among W10's own checks, and on DF20's database among its own checks.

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
base          ``make views``                      ``build/flow/views/``      V4, on E22's final database
ECO           ``make eco-layout eco-views``       ``build/eco/flow/views/``  DF20, on E22's final database
============  ==================================  =========================  =============================

The SDC files are plain SDC. Every value is written out, and they source no file and use no Tcl
variable or procedure. They name the block's ports, the two reference registers and the SRAM
library cells of the derates. Both targets end with ``make view-check``, which reads each SDC
alone in OpenSTA with the kit's cell views, the netlist and each corner's SPEF, and stops on any
warning other than the black boxes of fill and tap cells. Run V4 is ``make views`` on E22's final database at commit e6efe40. Its check gave setup
0.027 ns and hold 0.208 ns in function mode at ss_100C_1v60, 4.999 ns and 0.036 ns at
ff_n40C_1v95, and 17.863 ns of setup in shift mode at ss. The port tables of this guide were read
from V2, the same target on E17's database, and have not been read again from V4. DF20's check, on
the ECO revision's views, gave setup 0.017 ns and hold 0.199 ns in function mode at ss_100C_1v60,
3.899 ns and 0.089 ns at tt_025C_1v80, 4.998 ns and 0.034 ns at ff_n40C_1v95, and 17.863 ns of
setup in shift mode at ss; DF20's sign-off gave setup +0.017 ns at ss and hold +0.032 ns at ff.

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

The ECO is a script on the base revision's final database. To take it, build the base revision
to its final database in ``build/flow`` and run ``make eco-layout eco-views``, which writes the
views of the table above into ``build/eco/flow/views/``. DF20 built it on E22's final database
and its sign-off ended in ``SIGNOFF PASS``. Nothing changes at the pins: DF20's frozen check found
no change of ports, pins, pin order, outline or clock tree against E22 beyond the three new clock
sinks, and sign-off counted 296 changed cells against the limit of 300: 283 added, 7 resized and
6 moved. The port budgets, drivers and loads are those of the base revision. Its Liberty,
SPEF, netlist and GDS are its own, so replace the whole set of views when you change revision.

The three new sinks are scan flops, each placed on an existing clock leaf of its unit:
``u_csr.damp_reg`` on ``cfg_clk``, and ``u_loader.hdr_damp_reg`` and ``u_canc.damp_pass_q_reg``
on ``core_clk``.

In DF20 the solver's loop keeps its one cycle with the damping in it: at ss_100C_1v60 the loop
multiplier has +0.426 ns, the band update +0.729 ns, the previous-symbol operand +1.542 ns and the
window from ``u_sd`` +9.739 ns (``make eco-loop-reserve``).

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
