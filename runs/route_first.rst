First routed layout
===================

Runs P6 to D6 take one netlist from synthesis to a routed database with ``make``, in a build
folder of their own, on the RTL with the separate solve loop (``runs/loop_restructure.rst``),
8 threads. Timing is at ss_100C_1v60 for setup and ff_n40C_1v95 for hold, with 5% derates,
0.4 ns setup and 0.05 ns hold uncertainty, and the SRAMs' typical views, so every figure is an
estimate. After the clock tree the clocks are propagated and the SDC is read again.

Routing the earlier floorplan
-----------------------------

A first pass through the new stages, on the netlist and floorplan of run P5, did not route. Its
global router found cells of no capacity along the pin edges of ``u_jch`` and ``u_wef`` and round
the Gram banks::

   violation type: Horizontal congestion
       srcs: net:_026549_ net:gram_rdata\[85\]
       comment: capacity:0 usage:2 overflow:2

The SRAMs block met1 to met4, and the global router's cells are 6.9 um from the die's origin.
Where a macro's pin edge left the macro covering 2 to 6 um of the cell that holds the pins, that
cell had no capacity. Without layer adjustments global routing then had no overflow, but
detailed routing began with 92,285 violations, 61,000 of them met1 shorts. With met1 at 0.5 it
ended at 26 violations after 20 passes, while setup on the routed estimate was -1.55 ns.

That first pass (F1) was finished nonetheless, to 66 router violations and 7 antenna nets after
two diode rounds, and run W1 took ``signoff run`` whole over it, in about 45 minutes. It ended in
``SIGNOFF FAIL``: gatesim, equiv, power (166 mW), ir and the layout checks other than routing and
antenna (7 nets) passed; slack failed on the 10 ns reset bound (-2.384 ns, since replaced by one period) and on
``core_clk`` (-0.878 ns); clocks on port skew (0.613 ns against 0.5 ns) and clock-pin slew;
electrical on the SRAM leaf clock nets and on SRAM ``dout0`` loads up to 100.8 fF; routing,
lvs and drc (m1.2, m1.7) on one tie net of ``u_jch``'s tied-off port, which faced the die edge
5.5 um away; drc also on the notch's mcon blockage streamed as drawn mcon (ct.1_b, ct.4, m1.4)
and on 3 npc.2 markers; rtl on 693 registers and 281 SRAM inputs that differ from the RTL while
equiv passed, not diagnosed. Those rows that may still hold for D6 are kept in
``signoff/pending``.

``flow/macro_place.py`` now moves each SRAM by a few sites and rows until its pin edges cover
about 0.8 um of their routing cells (:doc:`../doc/floorplan`, section Zones and macros). With that, global
routing of run G6 had no overflow at a met1 adjustment of 0.5, and detailed routing began with
about 9,300 violations in place of 92,000.

Clock tree repair
-----------------

In run C6 setup repair after the tree strung up to 19 buffers in series on single nets of the
solver, and the decision register's path to the head row dropped to +0.88 ns::

   0.115   12.048 v _121582_/Y (sky130_fd_sc_hd__nand2_2)
   0.278   12.326 v rebuffer30818/X (sky130_fd_sc_hd__buf_2)
   ...
   0.243   16.325 v rebuffer30800/X (sky130_fd_sc_hd__buf_2)

``flow/cts.tcl`` now removes every repair buffer that drives or is driven by another one (152
of 322), and setup repair holds the paths through the decision registers to the loop's reserve
for that session. The worst setup slack after the tree went from -1.042 to -0.688 ns, and the
paths through the decision registers from +0.88 to +2.25 ns. The first repair crashed in its
buffer-removal move (signal 11), so buffer removal is left out of that repair.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - P6 (placement)
     - C6 (clock tree)
     - G6 (global route)
     - D6 (detailed route)
   * - cells after synthesis
     - 74,834
     - 74,834
     - 74,834
     - 74,834
   * - setup WNS, ns (ss)
     - -0.300
     - -0.688
     - -1.892
     - -1.255
   * - setup TNS, ns (ss)
     - -9.74
     - -41.53
     - -346.55
     - -125.01
   * - hold WNS, ns (ss / ff)
     - n/a (ideal clocks)
     - -0.039 / +0.005
     - +0.188 / -0.026
     - +0.051 / -0.025
   * - paths from the decision registers, ns (target +2.5)
     - +2.283
     - +2.483
     - not measured
     - +2.484
   * - paths into the decision registers, ns (target +2.5)
     - +2.183
     - +2.253
     - not measured
     - +2.198
   * - core_clk register arrival at ss, mean (spread), ns
     - ideal
     - 4.686 (1.072)
     - 4.535 (1.141)
     - 4.455 (1.127)
   * - cfg_clk register arrival at ss, mean (spread), ns
     - ideal
     - 5.015 (0.029)
     - 5.026 (0.028)
     - 4.726 (0.026)
   * - worst SRAM address or mask slew, ns
     - 0.075
     - not measured
     - not measured
     - not measured
   * - global-route overflow
     - n/a
     - n/a
     - 0
     - n/a
   * - detailed-route violations
     - n/a
     - n/a
     - n/a
     - 0 (6 nets break the antenna rule)
   * - utilization over the L
     - 44.7%
     - not measured
     - not measured
     - 45.3% (make check-utilization)

D6's figures come from the final database with parasitics extracted at each corner by
``make final`` (``flow/final_timing.tcl``, and for the decision registers a session of
``report_checks`` on the same database and SPEF). The setup figures of G6 use the global router's
parasitics. The worst paths there start at the
canceller's row-select registers (``u_canc.g_row[5].cancel_q`` to ``u_canc.next_re_q[131]``),
which drive wide selects.

Sign-off checks on the routed database
--------------------------------------

``signoff run --only`` with size, structure, crossings, placement, macros, grid, routing,
antenna, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions and goals
was run on D6 (about 8 minutes on 6 threads). It ended in ``SIGNOFF FAIL``, and every failing
check is listed in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - size, crossings, placement, grid, macros, corners, routing, constrained, exceptions, sdc
     - pass (routing: no router marker, open or short)
   * - structure
     - failed on 10 constant register-bus outputs and 35 unread inputs; passed once they were
       listed under ``[[allow]]`` with their reason
   * - slack
     - setup -1.2514 ns at ss (282 endpoints), hold -0.026 ns at ff on ``u_sd`` web0
   * - electrical
     - 444 pins over the 0.75 ns slew limit at ss, worst the SRAM clock pins (1.161 ns)
   * - clocks
     - clock-pin slew at tt up to 352 ps on 31 registers, against 150 ps
   * - antenna
     - 6 nets, the SRAM clock leaf nets on met3
   * - parasitics
     - 209 of 97,701 loaded nets without full parasitics, not diagnosed
   * - goals
     - error, because the bench, which gives ``bench_slot_cycles``, was not in the run

gatesim, equiv, rtl, power, ir, drc, lvs and the project checks were not run on D6, so no whole
sign-off run exists for this revision.

``make own-checks`` on D6's final database passed the scan shift through all 16 chains (15 of
459 or 460 flops on ``core_clk`` and one of 41 on ``cfg_clk``), the four-state reset check, the
clock report (``cfg_clk``'s mean 0.271 ns after ``core_clk``'s at ss, -0.051 ns at ff, bar
0.5 ns) and the SRAM read registers. Its utilization check first failed at 96.5%, because
``scripts/check_floorplan.py`` counted the decap cells, and reported every routed net above met4,
because it took the li1 of the pin vias for a routing layer. With both fixed it gave 45.3% over
the L and no net above met4. ``make views`` wrote the GDS, the abstract, the netlists, and the
Liberty and SPEF of both corners.

Not done in these runs: the spread of the ``core_clk`` register arrivals (1.07 ns at ss) was not
reduced, setup was not repaired after global routing, and no ECO stage was run on the routed
database.
