Trial synthesis and the choice of LANES
=======================================

The whole design was synthesized with Yosys (``read_slang``, flattened, ``abc`` on the
tt_025C_1v80 Liberty, low-power cells excluded) once every unit was in, for each allowed lane
count. Only the MAC array scales with LANES.

.. list-table::
   :header-rows: 1

   * - LANES
     - mac_array cells
     - corvo_jd cells
     - slot cycles (model, four groups)
     - line 22,000 + 96,000 / LANES
   * - 6
     - 15,426
     - 60,221
     - 35,780
     - 38,000
   * - 7
     - 17,644
     - 62,098
     - 32,852
     - 35,714
   * - 8
     - 18,433
     - 62,758
     - 30,031
     - 34,000
   * - 10
     - 23,494
     - 67,438
     - 28,567
     - 31,600
   * - 12
     - 26,878
     - 71,077
     - 27,103
     - 30,000

Per unit at LANES = 8: canceller 24,607, solver 14,539, despreader 2,460, sequencer 566,
prm_loader 467, sym_packer 217, csr 129, axil_slave 55, and about 50 for each SRAM wrapper.

The rule of the plan sets LANES to the value that comes nearest 38,000 cells. Every value lies
above it, because the canceller and the solver alone take about 39,000 cells, against the plan's
estimate for the whole block. LANES = 6 comes nearest, and its slot of 35,780 cycles stays under
its line of 38,000, so LANES = 6 is set. The function was neither padded nor cut. The size
against the plan is an open point: the canceller's 16 complex multipliers with their
accumulators for two symbols, and the solver's carry-save loop with duplicated decision
registers, are the places to look for area.

The locked ceiling (cells = 76,000, and 1.5 times that for the synthesized netlist) is not at
risk at any lane count.
