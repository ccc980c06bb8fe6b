Corvo-JD integration
====================

Corvo-JD is hardened once, as a block with an L-shaped outline, and the uplink baseband chip
places three copies of it, one per carrier. Each copy takes the two clocks ``core_clk`` and
``cfg_clk``, a reset for each, the antenna and parameter streams and the register bus, and sends
soft decisions to the decoder. What is seen at its ports is specified in :doc:`interface`.

The block is not signed off. Its current netlist has been routed (run D9) and taken through a
whole sign-off run (W3), both in ``runs/signoff_whole.rst``. In W3 setup at the slow corner in
functional mode (-1.954 ns), 309 slew pins, one SRAM output load and two antenna nets are not
closed. ``make views`` has written the views below from D9's layout (run V1,
``runs/views_first.rst``), so they are previews of the base revision. Figures that this guide
gives without a run are the targets of the specification.

Instances on the chip
---------------------

The three copies are identical and use the same views. Each copy needs its own clock and reset
connections, streams and register bus, and the source of its parameter stream sits beside its
notch, in which the channel-estimation processor's memories are placed. The block has no port
that connects one copy to another, so the copies can take their clocks from one source, with the
skew limits below holding at each copy's own pins.

Outline and pins
----------------

The abstract view gives the outline as a rectangle of 3,395.72 um by 2,545.92 um with a notch of
1,127.92 um by 1,014.56 um at the northeast corner, from (2,267.80, 1,531.36) to the corner
(run V1). The block has no cell, wire or pin in the notch, and its abstract obstructs only the L
on every layer, so you can place the channel-estimation memories in the notch.

The sides below hold for the block placed in R0. The abstract view gives each pin's position.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Side
     - Layer
   * - Antenna samples
     - ``ant_*``
     - west
     - met3
   * - Parameters
     - ``prm_*``
     - the notch's west edge (17 pins) and south edge (18 pins)
     - met3 on the west edge, met2 on the south edge
   * - Soft symbols
     - ``sym_*``
     - south
     - met2
   * - Registers
     - ``cfg_*``, ``cfg_clk``, ``cfg_rst_n``
     - east, below the notch
     - met3
   * - Core clock and reset
     - ``core_clk``, ``core_rst_n``
     - south, near the middle
     - met2
   * - Test
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south
     - met2
   * - Supply
     - ``VPWR``, ``VGND``
     - horizontal straps over the L
     - met5

Signals are routed on met1 to met4 inside the block and the grid reaches met5. The abstract
obstructs every layer up to met5 over the whole L, so your signals must be routed round the block
or through the notch.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Function mode
     - Shift mode
   * - ``core_clk``
     - the chip's clock
     - 13.333 ns (75 MHz)
     - 40 ns (25 MHz)
   * - ``cfg_clk``
     - ``core_clk`` divided by two outside the block
     - 26.667 ns, 50% duty cycle
     - 40 ns, in phase with ``core_clk``

At the block's pins, every rising edge of ``cfg_clk`` must coincide with a rising edge of
``core_clk``, and its falling edge with the next one. The block times the paths between the two
clocks as synchronous, with no synchronizer between them, so you must deliver the divided clock
itself to ``cfg_clk`` (not a clock enable). In V1 the paths between the clocks leave this
slack with both clocks arriving together at the block's pins (estimates):

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup at ss_100C_1v60
     - Hold at ss_100C_1v60
     - Hold at tt_025C_1v80
     - Hold at ff_n40C_1v95
   * - ``core_clk`` to ``cfg_clk``
     - 9.071 ns
     - 0.596 ns
     - 0.376 ns
     - 0.219 ns
   * - ``cfg_clk`` to ``core_clk``
     - 8.606 ns
     - 1.083 ns
     - 0.390 ns
     - 0.185 ns

A skew between the two pins moves these figures one for one, so ``cfg_clk`` may reach its pin
at most 0.185 ns before and at most 0.219 ns after ``core_clk`` reaches its own (ff_n40C_1v95
binds). In shift mode the limits are the same or wider.

In shift mode both ports run at 25 MHz and in phase, so the divider must be bypassed while
``test_mode`` is 1.

The block contains its own clock tree. The mean register arrival of ``core_clk`` is 5.295 ns at
ss_100C_1v60 and 2.068 ns at ff_n40C_1v95, and that of ``cfg_clk`` 5.238 ns and 1.897 ns
(estimates from ``make clock-report`` on D9's final database, among the own checks of run W3).
The port budgets count from these means, as described under Port budgets.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Assertion
     - Release
     - Minimum length
   * - ``core_rst_n``
     - ``core_clk``
     - active low, asynchronous
     - through two ``core_clk`` flops inside the block
     - 16 ``core_clk`` cycles
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - active low, asynchronous
     - through two ``cfg_clk`` flops inside the block
     - 16 ``core_clk`` cycles (8 ``cfg_clk`` cycles)

You can assert each reset at any time, alone or together with the other. Both clocks must run for
the whole minimum length, which covers both two-flop chains, the crossing of each reset to the
other domain and one more edge there. What a reset of one domain alone does at the ports and
registers, and the first cycle at which each port accepts a transfer after release, are given in
:doc:`interface`, section Resets.

In ``test_mode`` the synchronizers are bypassed so that scan controls the resets. Both resets
must be held inactive (high) during shift.

Port budgets
------------

Every interface is constrained by an external delay, the part of the clock period that is used
outside the block. Your logic that drives or receives a port must fit within that figure,
including the clock skew between your register and the block's pin. The same delay applies to
inputs and outputs. Minimum external delays are 0 ns. The figures are locked in
``signoff/corvo_jd.limits.toml``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - External delay
   * - Antenna samples
     - ``ant_*``
     - ``core_clk``
     - 6.0 ns
   * - Parameters
     - ``prm_*``
     - ``core_clk``
     - 4.7 ns
   * - Soft symbols
     - ``sym_*``
     - ``core_clk``
     - 5.3 ns
   * - Registers
     - ``cfg_*``
     - ``cfg_clk``
     - 13.3 ns (half the period)
   * - Reset, scan and test ports, and every port in shift mode
     -
     -
     - 25% of the period

The external delays count from the clock arrival at one register of the block whose arrival lies
nearest the mean at all three corners: ``u_mac.coefficients[37][8]_reg/CLK`` for ``core_clk``
and ``u_axil.write_ready_reg/CLK`` for ``cfg_clk`` (``-reference_pin`` in the SDC, run V1).
Your registers that talk to the ports must therefore be clocked with about the block's own
insertion delay. A register of yours that is clocked earlier than the block's registers uses up
hold margin at the port, and one clocked later uses up setup margin.

The block is timed with a sky130_fd_sc_hd__buf_2 driving each input and a load of 10 fF on each
output. A weaker driver or a larger load on your side changes the port timing, which the Liberty
views give as tables. The figures for two ports from the V1 views, at a load of 10 fF and with
the block's clock port as reference, are estimates:

.. list-table::
   :header-rows: 1

   * - Port
     - Arc
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``sym_tvalid``
     - clock to output, rise / fall
     - 6.315 / 6.336 ns
     - 3.520 / 3.498 ns
     - 2.312 / 2.297 ns
   * - ``prm_tvalid``
     - setup, rise / fall
     - 1.195 / 0.937 ns
     - 0.305 / 0.132 ns
     - 0.040 / 0.021 ns
   * - ``prm_tvalid``
     - hold, rise / fall
     - 3.739 / 3.773 ns
     - 2.134 / 2.166 ns
     - 1.476 / 1.454 ns

Each view was written in a session that had only its own corner loaded, so the fast view carries
the fast clock-to-output. Time hold at the top with the ff_n40C_1v95 view and setup with the
ss_100C_1v60 view.

The parameter stream leaves the least time outside the block, because its source sits in the
notch beside the ``prm`` pins. Each copy must therefore be placed with the source of its
parameter stream at its notch.

Power and IR drop
-----------------

The block has one supply net and one ground net, ``VPWR`` and ``VGND``. The SRAM macros'
``vccd1`` and ``vssd1`` are joined to them. The grid has met1 rails, vertical met4 straps and
horizontal met5 straps, and met5 crosses the macros. Connect the chip's grid to the block's met5
straps, which are the power pins of the abstract view.

One copy takes 168.8 mW at tt_025C_1v80 on the testbench's sustained workload, of which
108.2 mW is in the SRAM macros (run W3, an estimate). The three copies take about 506 mW.

The specification allows 2.5% of the supply as static IR drop on each rail, and the drop in your
grid up to the block's pins adds to the block's own. Fed at its met5 pins at that power, the
block drops 1.41 mV (0.079%) on ``VPWR`` and 1.46 mV (0.081%) on ``VGND`` (run W3, estimates).
The block's own drop therefore takes about 3.3% of the limit, and your grid may drop at most
2.41% of the supply between the chip's supply and the block's met5 pins.

Hand-off views
--------------

``make views`` writes the views of the routed block into ``build/flow/views/``, and the same
views serve all three copies. The views listed are those of run V1.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Layout
     - ``corvo_jd.gds``
     - the full layout, SRAM macros included
   * - Abstract
     - ``corvo_jd.lef``
     - the L outline, pins, and obstructions over the L on every used layer
   * - Timing
     - ``corvo_jd_ss_100C_1v60.lib``, ``corvo_jd_tt_025C_1v80.lib``,
       ``corvo_jd_ff_n40C_1v95.lib``
     - timing model of the ports, one file per corner, each written in a session of its own
   * - Netlist
     - ``corvo_jd.v``, ``corvo_jd_power.v``
     - final netlist with the scan chains stitched, kit cells and macros as instances, without
       and with supply pins
   * - Parasitics
     - ``corvo_jd_ss_100C_1v60.spef``, ``corvo_jd_tt_025C_1v80.spef``,
       ``corvo_jd_ff_n40C_1v95.spef``
     - extracted from the routed layout with the kit's max, nominal and min rules
   * - Constraints
     - ``corvo_jd_func.sdc``, ``corvo_jd_shift.sdc``
     - the block's constraints for each mode, as used for its sign-off

The SDC files are plain SDC. Every value is written out, and they source no file and use no Tcl
variable or procedure. They name the block's ports, the two reference registers above and the
SRAM library cells of the derates. ``make views`` reads each of them alone in OpenSTA with the
kit's cell views, the netlist and each corner's SPEF (``make view-check``), and stops if any
warning other than the black boxes of fill and tap cells appears. In V1 these sessions gave the
same setup and hold slack as sign-off run W3 at ss_100C_1v60 and ff_n40C_1v95, and 4 ps more
setup slack at tt_025C_1v80, whose parasitics sign-off extracts itself.

Estimates
---------

The kit gives the SRAM macros at the typical corner only. The flow and the views use that typical
view at every corner, with a derate of 10% on the macros' own delays. The SRAMs' clock pins load
the block's clock tree and their delays lie on internal paths, so every timing figure in this
guide and in the views rests in part on that view and is an estimate. These figures are
estimates:

* the clock arrivals, the slack between the clocks and the block's internal setup and hold
* the arcs of the three Liberty views, and the figures quoted from them above
* the power of one copy and of three copies, in which the 8 mW that the specification assigns to
  each SRAM is added to its typical view's own figure
* the IR drop and its share of the limit

Scan
----

The block contains 16 scan chains, each on one clock. ``scan_in[i]`` feeds chain i and
``scan_out[i]`` ends it. To shift, set ``scan_en`` and ``test_mode`` to 1, hold both resets
inactive and run both clocks at 25 MHz in phase. ``scan_en`` is also the test enable of the five
clock gates. The ``core_clk`` chains are balanced within 10%, and the ``cfg_clk`` chain may be
shorter.

In the RTL ``scan_out`` is tied low, because the chains are stitched in the layout. Use the
netlist view for a scan simulation. In run D9 chains 0 to 14 hold 459 or 460 flops on
``core_clk`` and chain 15 holds the 41 flops of ``cfg_clk``.

ECO revision
------------

A second revision adds damped feedback (:doc:`specification`, section Damped feedback (ECO)). It
keeps the macros, pins, power grid and clock tree of the base revision and changes at most 300
cells, so its views have the same outline, pins and port budgets and can replace the base views
without a change to your floorplan. In it bit 8 of ``CONFIG`` reads 1 and ``CTRL.DAMP`` takes
effect. Field trials decide whether it replaces the base revision, and until then the base
revision is the one to use.

The ECO revision's views are written by the same ``make views`` rule from its own final
database, as a second set of the files above. Its timing, power and IR figures are given here
once that revision is built and its views are written.
