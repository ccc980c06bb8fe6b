Placement of the full design: synthesis sets the loop
======================================================

Two placements of the full RTL (LANES = 6) were made with the project's flow, on the floorplan of
:doc:`../doc/floorplan` (die 3,395.72 x 2,545.92 um, the notch blocked on every layer). Both
were timed after detailed placement with placement parasitics at ss_100C_1v60, with scan flops,
the five clock gates, 5% derates and 0.4 ns setup uncertainty, and with ideal clocks.

Run P1 used the first synthesis script, in which ABC mapped for delay at 10 ns. Its worst paths
were long carry chains, and the solver loop was built of fa-like three-input cells::

   0.991    2.571 v _086174_/X (sky130_fd_sc_hd__xnor3_1)
   0.968    3.539 v _086175_/X (sky130_fd_sc_hd__maj3_1)
   0.909    4.447 v _086209_/X (sky130_fd_sc_hd__xor3_1)
   1.592    7.599 v _086256_/X (sky130_fd_sc_hd__or4b_2)

Each of these cells takes 0.9 to 1.6 ns at the slow corner, while ABC's estimate is far lower.
Run P2 keeps them out of the logic mapping (``SYNTH_DONT_USE`` in ``flow/config.mk``), and the
Booth encoding and compressor trees of the RTL then map to two-input cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - P1
     - P2
   * - synthesized cells
     - not recorded
     - 72,724
   * - cell area, um2 (synthesis)
     - 559,121
     - 543,465
   * - WNS, ns (target -0.67 or better)
     - -3.783
     - -0.565
   * - TNS, ns
     - not recorded
     - -17.78
   * - slack through the decision register, ns (target +2.5)
     - -1.466
     - -0.438
   * - global-route overflow
     - not run
     - 0
   * - utilization over the L
     - not run
     - 44.1%

P2 meets the 5% figure for WNS and misses the loop's reserve by 2.9 ns. Its worst loop path runs
from ``u_solver.decision_q`` to a duplicated decision register through 6.5 ns of logic and then
through a chain of twenty buf_2 cells (about 5 ns) that timing repair inserted on one long net::

   0.306    6.652 v rebuffer31130/X (sky130_fd_sc_hd__buf_2)
   ...
   0.228   11.450 v rebuffer31107/X (sky130_fd_sc_hd__buf_2)
   12.887   data arrival time

So the loop's logic fits its budget, and the miss comes from where the loop's cells are placed.
The next step is to place the solver's loop cells together (a region for the solver and its
duplicated decision registers) and to stop repair from growing buffer chains on the loop's nets.

Not checked in these runs: the clock tree, routing, the fast corner and hold. The SRAM address
and mask pins see transitions up to 0.75 ns, so the strong drivers are not yet within 10 um of
the pins (design review R8).

Two trials after P2
-------------------

Both started from P2's synthesized netlist, and neither change landed.

P3 repeated P2's detailed-placement stage on P2's global placement with timing repair barred
from buffering (``repair_timing -skip_buffering``) and 10% slew and capacitance margins in
``repair_design``. The buffer chain went away, but sizing alone left more paths failing: WNS
-0.649 ns, TNS -80.8 ns, loop slack -0.577 ns.

P4 put 1,684 cells of the solver's loop (14,232 um2) into a placement region of 180 x 667 um
beside the Gram banks before global placement, which the log gives as::

   loop_region: 1684 cells, 14232 um2 in (2172.46, 271.98) to (2352.10, 938.78), 12% of the region

WNS fell to -11.49 ns (TNS -324 ns, loop slack -1.496 ns), and the region was withdrawn. The
cells that the loop feeds, the canceller's multipliers among them, stayed outside it, so the
region probably lengthened the nets that it was meant to shorten; this was not measured.

The loop's reserve is therefore still open after P2. Its worst path shows where to act: the
duplicated decision registers are placed with their loads, far from the register they copy.

The CI run on a clean checkout
------------------------------

P5 is ``make ci`` on a clean checkout of commit bcce460, whose flow is P2's as committed, with 8
threads. It took 36 minutes and passed. Its detailed placement reports::

   worst slack max -0.242
   tns max -2.950
   place: loop slack -0.051 ns
   place: worst SRAM addr0/wmask0 slew 0.706941 ns
   PASS utilization_l: 44.3% over the L, target 45 +/- 3

These figures are better than P2's, whose run used the flow's working files of that time rather
than the committed ones. The difference was not looked into. Global placement left 12 cells in
the notch, and detailed placement moved them out, as the floorplan check on the legalized
database shows (56 passed, 0 failed). The loop's 2.5 ns reserve is still missed by 2.55 ns.
