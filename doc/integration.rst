Corvo-JD integration
====================

Corvo-JD is hardened once, as a block with an L-shaped outline, and the uplink baseband chip
places three copies of it, one per carrier. It comes in two revisions with the same outline, pins
and port budgets: the base revision, and the damped-feedback ECO revision described at the end
of this guide.

Neither revision is signed off. The last whole sign-off run of the base revision, W6 on the
routed run D14, ended in ``SIGNOFF OPEN``, with setup at ss_100C_1v60 at -1.324 ns and 124 slew
pins open (``runs/closure_eco.rst``). The sign-off run of the ECO revision, DF3, ended in
``SIGNOFF FAIL`` on antenna, slack (-1.346 ns) and electrical (``runs/eco_layout.rst``). The
open items are listed in ``signoff/pending`` and the README. Figures that this guide gives
without a run are targets of the specification. What is seen at the ports and registers is
specified in :doc:`interface`.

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

The outline is a rectangle of 3,395.72 um by 2,545.92 um (``die_area_um2`` 8,645,230 um2 in W6)
with a notch of 1,127.92 um by 1,014.56 um at the northeast corner, from (2,267.80, 1,531.36) to
the corner. These are the figures of the ECO revision's abstract (DF3), whose sign-off found no
change of outline or pins against D14. The block has no cell, wire or pin in the notch, and its
abstract obstructs only the L, on every layer up to met5, so your signals must be routed round the
block or through the notch.

The sides below hold for the block placed in R0, as read from DF3's abstract. The abstract gives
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

The block contains its own clock tree. The mean register arrivals are these (estimates). No
arrival at tt_025C_1v80 or ff_n40C_1v95 has been recorded for D14 itself. The ECO revision keeps
D14's tree and adds three sinks to it.

=============  ===================  ============  ============  ============
Clock          Revision (run)       ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
=============  ===================  ============  ============  ============
``core_clk``   base (D14)           3.213 ns      n/a           n/a
``cfg_clk``    base (D14)           3.138 ns      n/a           n/a
``core_clk``   ECO (DF3)            3.217 ns      1.786 ns      1.178 ns
``cfg_clk``    ECO (DF3)            3.138 ns      1.701 ns      1.126 ns
=============  ===================  ============  ============  ============

The base figures come from the final stage of run D11b (``runs/closure_routing.rst``), which D14
rebuilt with the same figures at every stage. There the ``core_clk`` registers spread from
2.869 ns to 3.609 ns at ss. In DF3 the registers behind the ports lie within 0.350 ns of the mean
at ss for ``core_clk`` and 0.008 ns for ``cfg_clk``.

The slack of the paths between the two clocks, with both clocks arriving together at the block's
pins, has been recorded only in run V1, on the layout of run D9 (``runs/views_first.rst``,
estimates). The tree has been built again since then, so these figures are not those of D14 or
DF3:

===========================  ===========  ==========  ==========  ==========
Paths, function mode         Setup at ss  Hold at ss  Hold at tt  Hold at ff
===========================  ===========  ==========  ==========  ==========
``core_clk`` to ``cfg_clk``  9.071 ns     0.596 ns    0.376 ns    0.219 ns
``cfg_clk`` to ``core_clk``  8.606 ns     1.083 ns    0.390 ns    0.185 ns
===========================  ===========  ==========  ==========  ==========

A skew between the two pins moves these figures one for one, so in V1 ``cfg_clk`` could reach
its pin at most 0.185 ns before and at most 0.219 ns after ``core_clk`` (ff_n40C_1v95 binds).
Until these figures are measured on the current layout, deliver both clocks with the least skew
that your tree can give. In DF3 the view check read 0.291 ns of slack from ``cfg_clk`` to
``core_clk`` in shift mode at ff_n40C_1v95.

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
nearest the mean at all three corners (``-reference_pin`` in the SDC). In the ECO revision's views
of DF3 these are ``u_solver.row_sum_im_q[55]_reg/CLK`` for ``core_clk`` and
``u_csr.events[1]_reg/CLK`` for ``cfg_clk``. ``make views`` picks the base revision's own pair
from its database. Your registers that talk to the ports must therefore be clocked with about the
block's insertion delay given above. A register of yours that is clocked earlier uses up hold
margin at the port, and one clocked later uses up setup margin.

The block is timed with a sky130_fd_sc_hd__buf_2 driving each input and a load of 10 fF on each
output. A weaker driver or a larger load on your side changes the port timing, which the Liberty
views give as tables. The figures for two ports, at a load of 10 fF and with the block's clock
port as reference, are estimates. The V1 row is the base revision of D9, since no views of D14
have been recorded, and the DF3 row is the ECO revision.

=================================  =====  ===============  ===============  ===============
Port and arc, rise / fall          Run    ss_100C_1v60     tt_025C_1v80     ff_n40C_1v95
=================================  =====  ===============  ===============  ===============
``sym_tvalid`` clock to output     V1     6.315 / 6.336    3.520 / 3.498    2.312 / 2.297
``sym_tvalid`` clock to output     DF3    4.614 / 4.709    2.505 / 2.512    1.634 / 1.635
``prm_tvalid`` setup               V1     1.195 / 0.937    0.305 / 0.132    0.040 / 0.021
``prm_tvalid`` setup               DF3    3.412 / 2.732    1.613 / 1.173    0.945 / 0.735
``prm_tvalid`` hold                V1     3.739 / 3.773    2.134 / 2.166    1.476 / 1.454
``prm_tvalid`` hold                DF3    1.884 / 1.872    1.118 / 1.084    0.769 / 0.727
=================================  =====  ===============  ===============  ===============

The figures are in ns. Each Liberty view is written in a session that has only its own corner
loaded, so the fast view carries the fast clock to output. Time hold at the top with the
ff_n40C_1v95 view and setup with the ss_100C_1v60 view.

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
Figure                                  Base revision              ECO revision (DF3)
======================================  =========================  ==========================
power of one copy                       163.953 mW (W6)            164.06 mW
of which in the SRAM macros             108.2 mW (W3)              108.20 mW
three copies                            491.9 mW (W6)              492.2 mW
static drop on ``VPWR``                 0.10% (W5)                 0.101% (1.82 mV)
static drop on ``VGND``                 0.19% (W5)                 0.190% (3.43 mV)
share of the 2.5% limit (``VGND``)      7.6%                       7.6%
======================================  =========================  ==========================

Every figure in the table is an estimate. W5 ran on the layout of D11b, which D14 rebuilt
unchanged. W3 ran on D9, and no later run has recorded the base revision's SRAM power.

The specification allows 2.5% of the supply as static IR drop on each rail, and the drop in your
grid up to the block's pins adds to the block's own. The block takes about 7.6% of the limit, so
your grid may drop at most 2.31% of the supply (41.6 mV at 1.80 V) between the chip's supply and
the block's met5 pins. If your grid feeds the met5 straps only at the block's west and east
edges, the block's own drop rises to about 9 mV (0.5%) by the hand estimate in
:doc:`floorplan`, section Power grid, and your share falls to about 2.0%.

Scan
----

The block contains 16 scan chains, each on one clock. ``scan_in[i]`` feeds chain i and
``scan_out[i]`` ends it. To shift, set ``scan_en`` and ``test_mode`` to 1, hold both resets
inactive and run both clocks at 25 MHz in phase. ``scan_en`` is also the test enable of the five
clock gates. In D14 chains 0 to 14 hold 459 or 460 flops on ``core_clk`` and chain 15 holds the
41 flops of ``cfg_clk``. The ECO revision adds one flop to chains 8 and 11 and one to chain 15.
Both counts come from DF3's chain file (``build/eco/flow/reports/scan_chains.json``), the base
revision's without the three flops of the ECO. ``make scan-shift`` passed on D14's final
database among W6's own checks, and ``make eco-scan-shift`` passed all 16 chains of DF3.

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
base          ``make views``                      ``build/flow/views/``      V1, from D9; not yet from D14
ECO           ``make eco-layout eco-views``       ``build/eco/flow/views/``  DF3, on D14's final database
============  ==================================  =========================  =============================

The SDC files are plain SDC. Every value is written out, and they source no file and use no Tcl
variable or procedure. They name the block's ports, the two reference registers and the SRAM
library cells of the derates. Both targets end with ``make view-check``, which reads each SDC
alone in OpenSTA with the kit's cell views, the netlist and each corner's SPEF, and stops on any
warning other than the black boxes of fill and tap cells. In DF3 it gave setup -1.346 ns and hold
0.179 ns in function mode at ss_100C_1v60, and setup 4.996 ns and hold 0.027 ns at ff_n40C_1v95.
Sign-off gave the same setup slack and fast-corner hold slack, and 0.177 ns of hold at ss.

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
views of the table above into ``build/eco/flow/views/``. Nothing changes at the pins. DF3's
sign-off found no change of ports, pins, pin order, outline or clock tree against D14, beyond the
three new clock sinks, and added 277 cells (at most 300 are allowed), with none resized or moved.
The port budgets, drivers and loads are those of the base revision. Its Liberty, SPEF, netlist
and GDS are its own, so replace the whole set of views when you change revision.

The three new sinks are scan flops, each placed on an existing clock leaf of its unit:
``u_csr.damp_reg`` on ``cfg_clk``, and ``u_loader.hdr_damp_reg`` and ``u_canc.damp_pass_q_reg``
on ``core_clk``.

DF3 is not signed off. Its sign-off failed on one antenna net (``eco_damp_keep_net_11``), on
setup at ss_100C_1v60 (-1.346 ns, 104 of 14,314 endpoints, -39.86 ns in all) and on 159 slew pins.
The solver loop with the damping in it misses its cycle by 0.144 ns at ss_100C_1v60
(``make eco-loop-reserve``), so the damped feedback does not yet close at 75 MHz at the slow
corner.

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
