Corvo-JD integration
====================

Corvo-JD is hardened once, as a block with an L-shaped outline, and the uplink baseband chip
places three copies of it, one per carrier. Each copy takes the two clocks ``core_clk`` and
``cfg_clk``, a reset for each, the antenna and parameter streams and the register bus, and sends
soft decisions to the decoder. What is seen at its ports is specified in :doc:`interface`.

The block is not signed off. Its current netlist has been routed (run D9 in
``runs/signoff_whole.rst``), and ``make views`` has written the views below from that layout, but
setup at the slow corner, some slews and two antenna nets are not closed, so the views are
previews. Figures that
this guide gives without a run are the targets of the specification.

Hand-off views
--------------

``make views`` writes the views of the routed block into ``build/flow/views/``, and the same
views serve all three copies.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
     - Status
   * - Layout
     - ``corvo_jd.gds``
     - the full layout, SRAM macros included
     - preview from run D9
   * - Abstract
     - ``corvo_jd.lef``
     - outline with the L shape, pins and obstructions
     - preview from run D9
   * - Timing
     - ``corvo_jd_ss_100C_1v60.lib``, ``corvo_jd_ff_n40C_1v95.lib``
     - timing model of the ports, one file per corner
     - preview from run D9
   * - Netlist
     - ``corvo_jd.v``
     - final netlist with the scan chains stitched, kit cells and macros as instances
     - preview from run D9
   * - Parasitics
     - ``corvo_jd_ss_100C_1v60.spef``, ``corvo_jd_ff_n40C_1v95.spef``
     - extracted from the routed layout
     - preview from run D9
   * - Constraints
     - ``corvo_jd_func.sdc``
     - the block's constraints for each mode, as used for its sign-off
     - preview from run D9

Any figure in these views that rests on the SRAM macros' Liberty is an estimate, because the kit
gives those macros at the typical corner only.

Outline and pins
----------------

The outline is a rectangle with a notch at the northeast corner, about a third of the width and
two fifths of the height. The first estimate is a bounding box of about 3,190 um by 2,390 um with
a notch of 1,063 um by 956 um, derived in :doc:`floorplan`. The outline is derived again from the
placed cell area when the RTL is frozen, so these sizes are not final.

The notch belongs to the memories of the channel-estimation processor. Inside the block it is
blocked on every layer, so the block has no cell, wire or pin there. The abstract view gives you
the L, and you place the channel-estimation memories in the notch.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Side
   * - Antenna samples
     - ``ant_*``
     - west
   * - Parameters
     - ``prm_*``
     - the notch's two inner edges
   * - Soft symbols
     - ``sym_*``
     - south
   * - Registers
     - ``cfg_*``, ``cfg_clk``, ``cfg_rst_n``
     - east, below the notch
   * - Core clock and reset
     - ``core_clk``, ``core_rst_n``
     - south, near the middle
   * - Test
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south

Pin layers and positions are given by the abstract view.

Clocks
------

``core_clk`` runs at 75 MHz. ``cfg_clk`` runs at 37.5 MHz and is ``core_clk`` divided by two
outside the block, with its rising edges on every second rising edge of ``core_clk``. Paths
between the two clocks are timed as synchronous and have no synchronizer. You must therefore
deliver the divided clock itself to the ``cfg_clk`` port, not a clock enable, and bring both
clocks to the block's pins with their edges aligned. The skew between the two pins that the
block tolerates is not measured yet.

In shift mode both ports run at 25 MHz and in phase, so the divider must be bypassed while
``test_mode`` is 1. The clocks of each mode are listed in :doc:`specification`, section Clocks,
resets and modes.

The block contains its own clock tree. In run D9 the mean register arrival of ``core_clk`` is
5.295 ns at ss_100C_1v60 and 2.068 ns at ff_n40C_1v95, and that of ``cfg_clk`` 5.238 ns and
1.897 ns (``make clock-report`` on the final database). The port budgets count from these means.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low. You can assert each of them asynchronously, at
any time, alone or together with the other. Release is synchronized inside the block. Hold a
reset asserted for at least 16 cycles of ``core_clk`` with both clocks running. What a reset of
one domain alone does at the ports and registers is given in :doc:`interface`, section Resets.

In ``test_mode`` the synchronizers are bypassed so that scan controls the resets. Both resets
must be held inactive during shift.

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
   * - Other ports, and every port in shift mode
     -
     -
     - 25% of the period

The block is timed with a sky130_fd_sc_hd__buf_2 driving each input and a load of 10 fF on each
output. A weaker driver or a larger load on your side changes the port timing, which the timing
views will give.

The parameter stream leaves the least time outside the block, because its source sits in the
notch beside the ``prm`` pins. Each copy must therefore be placed with the source of its
parameter stream at its notch.

Power
-----

The block has one supply net and one ground net, VPWR and VGND. The SRAM macros' ``vccd1`` and
``vssd1`` are joined to them. The grid has met1 rails, vertical met4 straps and horizontal met5
straps, and met5 crosses the macros. Connect the chip's grid to the block's met5 straps, which
are the power pins of the abstract view.

The block's budget for static IR drop is 2.5% of the supply on each rail, at the workload's
power with each SRAM taken as 8 mW. The drop in your grid up to the block's pins adds to the
block's own, so in the chip's hierarchy the drop limit is divided between the levels. Your grid
may use only what remains of the chip's limit after the block's share. The block's power and
drop are not measured yet.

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

The ECO revision is delivered as a second set of the views above. It does not exist yet.
