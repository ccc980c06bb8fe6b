Design review
=============

Before design work the plan was checked for failures in ordinary operation, at limits, on
errors and mode changes, and against its budgets, by working concrete cases through it step
by step. Each row below gives such a case with its severity, the fix now in
:doc:`specification` (or the reason for none) and the test or run that covers it. Rows R1 to R11
come from the review of the first plan, and rows S1 to S5 from a second review of the plan after
those fixes. R10 and R11 needed no change of the plan. Results are recorded with the runs; a
row names a run's figure only where that figure decides the row.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 33 26

   * - Row
     - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A second-pass symbol needs 576 cross-group and 64 previous-symbol coefficients, and the
       four Gram banks give 8 a cycle. The symbol took 80 cycles instead of 52, which put the slot
       at up to 37,400 cycles against the goal of 34,000.
     - high
     - Each cross-group coefficient is read once and applied to two consecutive symbols, so 8
       reads feed 16 multipliers. The cycle budget is derived from the read counts and gives 30,031
       cycles for a slot of four groups at 8 lanes (:doc:`specification`, section Cycle
       budget).
     - * ``+test=workload`` (FIGURE slot_cycles against the goal slot_cycles_over_line)
       * ``test_schedule`` in ``model/test_model.py``
   * - R2
     - A noise-free pair with Gram block [[1, 0.5], [0.5, 1]] is sent as +1 and -1. With a
       factored band and no feedforward step, the partner's term is never removed from the row
       solved first, because the solve cancels only rows decided before it. The decisions come
       out as 0.5 and -0.87.
     - high
     - A feedforward step (the inverse of the upper unit band, then the reciprocal diagonal)
       runs before each group's solve, so every row depends only on rows decided before it. Its
       present form follows from S1 and S2.
     - * ``test_r2_pair`` in ``model/test_model.py``
       * ``+test=r2``
   * - R3
     - The matched filter of a group needs 16 weights and 32 taps in every chip, but ``u_wef``
       gives one word a cycle, 6 in a chip. The effective channels need 1,024 products on
       distinct joint-channel taps and took 512 cycles, not the 256 planned.
     - high
     - A 48-entry coefficient register in the MAC array is loaded at the start of each sweep.
       The effective channels take 144 cycles a group and overlap the parameter load.
     - ``+test=workload`` and ``+test=partial`` (every beat against the model, with
       weights that differ between groups)
   * - R4
     - Damping is on, group 0 decides +20 in pass 1 and its loop uses 15, but ``u_sd`` holds 20
       and group 1 cancels it with 20. The ECO revision then departs from the model. A control
       bit read directly would also damp only part of a pass after a write in mid-pass.
     - high
     - The damping is applied where pass-1 decisions are used, including the window loaded from
       ``u_sd``, and never to stored decisions. The bit is copied into the core when a slot's
       header is accepted. Every path through a damping point keeps 2.5 ns of setup slack in
       the base revision.
     - * ``test_damped_feedback`` in ``model/test_model.py`` (the model's damping)
       * ``+test=damped`` of the ECO revision's bench (``signoff/corvo_jd_eco.toml``): every
         beat and its cycle against the model with DAMP set, and DAMP cleared in mid-slot
       * ``+test=workload`` of the ECO revision's bench: DAMP set in mid-slot changes nothing
       * ``test_damp_mid_slot`` in the ECO revision's ``model/test_model.py``
       * ``make loop-reserve`` on the routed base (``scripts/loop_reserve.tcl``): the worst
         setup slack at ss through each damping point, against the 2.5 ns reserve. On D14
         (run W6, ``runs/closure_eco.rst``): +2.616 ns into the decision registers, and the
         band update, window and previous-symbol figures above it
       * ``make eco-loop-reserve`` on the ECO revision, which asks for 0 ns or more
         (``runs/eco_layout.rst``): +0.415 ns through the loop multiplier, +0.772 ns band
         update, +1.529 ns previous-symbol operand in the release run R3E
         (``runs/release.rst``), and on the mended RTL +0.357 ns, +2.298 ns and +2.987 ns in
         run N9E (``runs/rejected_run.rst``)
   * - R5
     - A command toggle and its copy in the core are both 1. A core reset alone clears the copy,
       so after release the two differ and the sequencer runs a command that was never written.
       A register reset alone in mid-slot does the same from the other side, and a write
       accepted just after the core reset asserts gets OKAY and is lost.
     - high
     - Both ends of every command toggle and crossing flag are cleared while either domain is
       in reset. A CMD write gets SLVERR from a stated ``cfg_clk`` edge after the core reset
       asserts (:doc:`interface`, section Resets).
     - ``+test=core_reset``, ``+test=cfg_reset``, ``+test=both_reset``
   * - R6
     - If 8 lanes synthesize above the planned size, choosing the lane count nearest 38,000
       cells picks 6 lanes, whose slot was above the 34,000 goal. At 9 or 11 lanes a lane idles.
     - medium
     - The goal follows the line 22,000 + 96,000 / LANES cycles (34,000 at 8 lanes, 38,000 at
       6), and LANES takes only the values 6, 7, 8, 10 and 12.
     - * goal ``slot_cycles_over_line`` in ``signoff/corvo_jd.limits.toml``, judged in every
         whole sign-off run: -2,220 cycles in run W6 (``runs/signoff.csv``)
       * ``runs/trial_synthesis.rst`` (LANES = 6, slot 35,780 cycles against 38,000)
   * - R7
     - With fa_1 compressors (1.26 ns a level at ss), a decision flop driving 16 loads, a
       16-bit adder and the clip, the solver loop kept about 0.8 ns of slack. The ECO needs a
       2.0 ns reserve, and its own logic takes about 2.2 ns.
     - high
     - The loop has a stage budget (duplicated decision register, XOR and majority compressors,
       one parallel-prefix adder) that leaves about 2.9 ns. The reserve is 2.5 ns.
     - placed timing of every path through the solver's decision registers: -0.051 ns in run
       P5 with the first loop. The separate solve loop of the specification's section "The
       solver loop" gave +3.88 ns at synthesis and +2.28 ns placed in run L2
       (``runs/loop_restructure.rst``), +2.18 ns placed in run P6 and +2.20 ns routed in run D6
       (``runs/route_first.rst``). With the loop's budget in the placed setup repair it is
       +2.670 ns from and into the registers placed in run P9, but +1.966 ns routed in run D9
       (``runs/signoff_whole.rst``), so the reserve is met at placement and not after routing.
       ``make loop-reserve`` (``scripts/loop_reserve.tcl``, one of the own checks) reports the
       worst setup slack at ss_100C_1v60 on the extracted parasitics of the final database, from
       and into the decision registers and through the loop multiplier, the band update, the
       window loaded from ``u_sd`` and the previous-symbol operand, and fails below 2.5 ns;
       ``make loop-reserve-bad`` must fail on the SPEF with the decision registers' nets at 50
       times their capacitance. It gives +1.966 ns on D9, +2.422 ns on D10
       (``runs/closure.rst``), +2.616 ns on D11b (``runs/closure_routing.rst``) and +2.919 ns
       on the final database of run E22 in W10's own checks (``runs/closure_round3.rst``), and
       +2.922 ns on R1's final database in the release run's own checks (``runs/release.rst``),
       so the reserve is met on the signed-off base
   * - R8
     - The macros' typical Liberty limits ``addr0`` and ``wmask0`` to a 40 ps transition. At ss
       a buf_12 gives 43 to 47 ps, and the address nets run up to 2 mm.
     - medium
     - Each such pin is driven by a strong buffer within 10 um, inside the wrapper. A pin that
       still misses is listed under ``[[timing.macro_pin]]`` with its measured slew, and the SDC
       holds it to a stated maximum transition.
     - placed slews up to 0.75 ns in run P5, where timing-driven placement had removed the
       drivers. ``flow/sram_drivers.py`` puts them back beside their pins, about 18 um away
       because the halo lies between, and the worst placed slew was 0.075 ns in run P6. The pins
       are listed under ``[[timing.macro_pin]]``. The placement is kept: the drivers stand
       about 18 um from their pins, because the 10 um halo lies between, so the rule's 10 um is
       missed. The worst placed slew on these pins was 0.0758 ns in run P10 against the macros'
       0.04 ns, which no kit cell meets at ss; the SDC holds them to 0.75 ns (``runs/closure.rst``)
   * - R9
     - Chains of about 400 flops cannot be balanced with the 250 flops of the ``cfg_clk``
       domain, and a chain may not mix clocks.
     - low
     - Only the ``core_clk`` chains are balanced, within 10%. The ``cfg_clk`` chain may be
       shorter.
     - ``scripts/check_floorplan.py`` in CI (16 chains, 15 of 453 flops on ``core_clk`` and one
       of 41 on ``cfg_clk`` in run P2)
   * - R10
     - OpenROAD and the sign-off figure divide by the core's rectangle, which reads 38.9% for a
       design sized at 45% over the L.
     - none
     - No change. The notch belongs to the neighbour's memories and is blocked on every layer,
       so utilization is computed over the L by the project's own script. die_area_um2 stays the
       rectangle's area.
     - ``scripts/check_floorplan.py`` in CI after placement (44.4% over the L in run P2)
   * - R11
     - The locked cell figure of 76,000 is twice the planned 38,000 and lets synthesis hold up
       to 114,000 cells.
     - none
     - No change. The figure is a ceiling, because synthesis settings alone move the count by
       half. The planned size is missed, because the canceller and the solver alone take about
       39,000 cells, and LANES = 6 comes nearest. The README reports the cell count against
       38,000.
     - ``runs/trial_synthesis.rst`` and the cell count in the README (74,978 cells after
       synthesis in run R3, about 1.97 times 38,000, missed)
   * - S1
     - A group's matrix is not Hermitian, because each user is matched-filtered in its own
       combined stream, so one triangular factor cannot represent it. With a flat channel of
       g11 = 0.8, g22 = 0.5 and g12 = g21 = 0.2, y1 = 0.64 x1 + 0.16 x2 and
       y2 = 0.10 x1 + 0.25 x2. A Hermitian factor built on 0.16 returns about (17.1, 11.4)
       for x = (16, 16).
     - high
     - The matrix is factored as A = U D L. Uin and Unext are loaded apart from Lin and Lprev,
       192 band coefficients a group.
     - * ``test_asymmetric_pair`` (the flat pair above) in
         ``model/test_model.py``
       * ``+test=r2``
       * ``+test=workload`` (factors of realistic, non-Hermitian groups)
   * - S2
     - Cross-group blocks that arrive multiplied by the feedforward filter cover only three
       symbol offsets, but the filter is a recurrence, so the filtered interference reaches
       further. In a scalar case with B = 0.4 a term of 0.16 d(n + 2) and smaller ones stay,
       about 5 LSB.
     - high
     - The cross-group blocks are loaded unfiltered and subtracted before the feedforward,
       which now runs for every group and pass. The slot stays within the cycle budget of R1.
     - * ``test_scalar_feedforward`` in ``model/test_model.py``
       * ``+test=workload`` (FIGURE slot_cycles)
   * - S3
     - Each domain's reset went to the other domain as a timed level, but its assertion was
       asynchronous, so a flop of the other domain could sample the edge at any time.
     - high
     - Each domain makes a registered reset, asserted and released through two flops of its
       own clock. Only that form crosses, and it clears the crossing flops synchronously.
       Command toggles are compared only while neither reset is active.
     - * ``+test=core_reset``, ``+test=cfg_reset``, ``+test=both_reset``
       * sign-off's crossings check, with the reset crossings listed in the sign-off
         configuration: passed in runs W6 and W7 (6 crossings of ``core_rst_n``)
   * - S4
     - The damped feedback left the group's own decisions of the previous symbol (the Lprev
       term) undamped, so the ECO revision would differ from the model.
     - medium (ECO not built yet)
     - A fourth damping point on the Lprev term, with the same 2.5 ns reserve
       (:doc:`specification`, section Damped feedback (ECO)).
     - * ``test_damped_feedback`` in ``model/test_model.py`` (Lprev term)
       * ``+test=damped`` of the ECO revision's bench (``signoff/corvo_jd_eco.toml``), against
         the model with the Lprev term damped
       * the previous-symbol figure of ``make loop-reserve``, from the decision registers
         through ``operand_lower`` to each row's ``operand_lower_q``: +6.036 ns on D9,
         +4.150 ns on D10 (``runs/closure.rst``), +4.151 ns on D11b
         (``runs/closure_routing.rst``), +3.937 ns on E22 in W10's own checks
         (``runs/closure_round3.rst``) and +3.991 ns on R1 in the release run
         (``runs/release.rst``)
   * - S5
     - After a rejected parameter block, the next slot could run its matched filter on the
       antenna samples that were sent for the rejected slot.
     - high
     - A slot identifier stands in the header and in ``ant_tuser[4:3]``. Beats that do not
       match the expected sweep are accepted and dropped.
     - ``+test=malformed``, ``+test=tuser``
