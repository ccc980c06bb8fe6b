Solver loop: separate solve and feedforward loops
=================================================

After run P5 the paths through the solver's decision registers had -0.051 ns of placed slack
against the 2.5 ns reserve, and only +1.14 ns at synthesis with ideal wires. The loop then
carried the feedforward as well as the solve, so its decision register, multiplier, adder and
clip were sized for 10-bit values, and the clip chose between sat6 and sat10 after a 22-bit
carry-propagate add. The paths into the decision registers ended in 1.4 ns of wire buffers,
because nine copies of 20 bits spread across the solver.

Runs L1 and L2 time the RTL of the specification's section "The solver loop": the solve loop
holds only the 6-bit decision, the feedforward has its own register, multiplier and clip, the
head update resolves seven bits, and the clip is decided from the carry-save total. Both were
made with ``make synth`` and ``make place`` on commit 86d78bb with the new RTL, in a build
folder of their own, at ss_100C_1v60 with ideal clocks, 5% derates and 0.4 ns setup
uncertainty. L1 is the synthesized netlist timed without wires. L2 is its detailed placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - P5 (before)
     - L1 (synthesis)
     - L2 (placement)
   * - cells after synthesis
     - 72,724
     - 75,039
     - 75,039
   * - slack from the decision registers, ns (target +2.5 placed)
     - -0.051
     - +3.926
     - +2.513
   * - slack into the decision registers, ns (target +2.5 placed)
     - -0.051
     - +3.878
     - +2.281
   * - decision to head row, ns
     - not recorded
     - +5.11
     - not recorded
   * - feedforward loop, ns
     - shared with the solve
     - +2.71
     - not recorded
   * - design WNS, ns (target -0.67 or better)
     - -0.242
     - +1.346
     - -0.335
   * - design TNS, ns
     - -2.95
     - n/a
     - -14.85

The worst placed path into the decision registers (L2) starts at a copy of the nearest band
term's Booth digits and still passes six placement buffers inside the compressor tree::

   0.726    0.726 ^ u_solver.g_band[1].g_solve.g_part[1].coefficient_q[3]_reg/Q (sky130_fd_sc_hd__sdfxtp_1)
   0.388    1.114 ^ place25078/X (sky130_fd_sc_hd__buf_2)
   ...
   0.510   10.308 ^ place5469/X (sky130_fd_sc_hd__buf_12)
            2.281   slack (MET)

The placer held only the paths from the decision registers to the reduced budget, so the tree
behind them was not pulled together. The next run holds the paths into the decision registers
as well (``flow/place_gp.tcl``), and maps with ABC's delay target at 8 ns in place of 10 ns,
which left the loop at +4.04 ns and the design's worst path at +1.70 ns at synthesis in a
trial of the same RTL, for 0.3% more area. The mapper's result moved by about 0.3 ns between
syntheses of equal loop RTL, so synthesis figures within that band are not told apart.

The top-level testbench passed all twelve runs with ``slot_cycles`` 35,780, and
``signoff run --only lock,design,bench,mutants`` passed (29 of 30 mutants killed, the survivor
being the one listed in :doc:`../doc/verification`).
