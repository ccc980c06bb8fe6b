Verification
============

The testbench ``tb/corvo_jd_tb.sv`` checks ``corvo_jd`` at its ports. It was written from
:doc:`specification` and :doc:`interface`, not from the RTL, and it compares the block with the
cases that the reference model ``model/corvo_jd_model.py`` writes into ``tests/cases/``. The block
is instantiated once, as ``dut``, with its default parameters, and nothing inside it is read or
forced. Every run checks itself and ends with the line ``BENCH PASS`` only when all of its checks
have passed. A failed check prints ``ERROR`` with the cycle, the expected and the received value,
and the run then ends with ``BENCH FAIL``.

Test cases
----------

``tests/gen_cases.py`` writes one folder per case, for one value of LANES. A folder holds the
whole prm and ant streams of the case, including blocks and beats that the block must reject or
drop, the expected sym beats, the cycle in which each sym beat is transferred when no stream
stalls, and the expected counters and events (``meta.hex``). Cycles count from the ``core_clk``
cycle in which the first prm beat of the case is transferred.

The testbench reads LANES from the ``CONFIG`` register and compares it with the value in
``meta.hex``. If they differ, the run stops and asks you to regenerate the cases with
``tests/gen_cases.py --lanes N``.

Stimulus and checks
-------------------

``core_clk`` has the period given by ``+period_ns`` (13.333 ns if the argument is absent).
``cfg_clk`` is toggled in the same time step as each rising edge of ``core_clk``, so its rising
edges fall exactly on every second ``core_clk`` rising edge. ``scan_en``, ``test_mode`` and
``scan_in`` are held at 0.

The prm and ant sources offer a beat whenever the case has one left and hold it until it is
taken. The sym sink holds ``sym_tready`` high. The stall runs add random gaps to both sources and
random back-pressure to the sink, including, in about half of the fields, one long hold-off of
300 to 1,499 cycles from the field's tenth beat. At LANES = 6 the matched filter sets the pace,
and the next field's decision feedback starts about 2,900 cycles after the packer in the workload
case and about 2,100 in the one-group slot of the partial case, after every such hold-off. No run
of this bench therefore makes a first solve wait for the packer, nor has the packer read ``u_sd``
while the canceller runs: a display added to a copy of the canceller, not committed, counted no
waiting cycle in any of the twelve runs. The late sink bench below covers that case.

Every run checks the following at the ports:

* each sym beat in data, ``sym_tlast`` and order, and, in runs without stalls, the cycle of its
  transfer,
* ``sym_tvalid``, ``sym_tdata`` and ``sym_tlast`` held while a beat waits for ``sym_tready``,
* the AXI4-Lite handshakes of :doc:`interface`: ``cfg_awready`` and ``cfg_wready`` high together
  and only with both valids, a write accepted in the cycle after both valids are first seen with
  no response pending (never in that first cycle), a read accepted whenever ``cfg_arvalid`` is
  high and no data are pending, and the response or data in the next cycle, held until taken,
* the slot length measured at the ports (from the header's transfer to the transfer of field 2's
  last beat, both counted) against ``SLOT_CYCLES``,
* the counters, ``EVENTS`` and ``STATUS`` against ``meta.hex`` at the end of a case,
* the ready and valid outputs of a domain low at once after its reset is asserted and at every
  edge during the reset, once the power-up reset has met a clock edge (the power-up state is
  random in the gate-level runs),
* after a core reset, the stream outputs low at the first three ``core_clk`` edges and a prm beat
  offered from the first cycle after release taken at the fourth edge,
* after a cfg reset, the AXI4-Lite outputs low at the first two ``cfg_clk`` edges, a read offered
  from the first cycle after release accepted at the third edge, and a write offered then
  accepted at the fourth.

The STATUS and CMD checks around a core reset count ``cfg_clk`` rising edges from the assertion
and from the release of ``core_rst_n``. A CMD write accepted at the third edge after assertion or
later, and before the third edge after release, must get SLVERR, and a STATUS read accepted in
the same window must return CORE_RESET set and BUSY clear. Outside that window a CMD write gets
OKAY and CORE_RESET reads 0.

A watchdog ends a run that stops making progress and reports how far each stream has come.

Runs
----

The runs below are listed in the bench section of the sign-off configuration. Each run also gets
``+period_ns``.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Arguments
     - What the run does
     - Covers
   * - ``+test=workload``
     - Two back-to-back slots of four groups with no stall. Checks every sym beat and its cycle,
       BUSY and the slot identifier during the first slot, the ``cfg_irq`` delay of SLOT_DONE,
       and the registers at the end. Prints ``FIGURE lanes`` and ``FIGURE slot_cycles`` (the
       longest slot measured at the ports).
     - requirement 1 throughput, R1, R3, activity for power
   * - ``+test=partial``
     - Three slots of one, two and three groups, cycle by cycle.
     - partial slots, schedule for G below 4
   * - ``+test=r2``
     - The noise-free pair, whose expected decisions are the sent symbols.
     - R2
   * - ``+test=extremes``
     - Two slots (four and two groups) whose weights, joint channels, Gram coefficients and
       antenna samples are uniform over the full 8-bit range, with random shifts. Every beat and
       its cycle. The decisions carry no meaning.
     - rounding and saturation at every stage, every Booth digit
   * - ``+test=stalls +seed=1``
     - The workload case with random gaps on prm and ant and random back-pressure on sym. Data
       and order are checked, not cycles.
     - stalls on every stream, AXI4-Stream hold rule, packer wait
   * - ``+test=stalls +seed=2``
     - The partial case with the same stalls.
     - as above, G from 1 to 3
   * - ``+test=malformed``
     - Rejected blocks (bad SYNC, reserved bits, short and long blocks) and dropped sweeps before
       a good slot, then four blocks cut after their joint channels, each followed at once by a
       good one-group slot. Counters, EVENTS and the good slots' beats and cycles.
     - parameter block rules, effective channels of a rejected block, PRM_ERROR, ANT_DISCARD
   * - ``+test=tuser``
     - A sweep out of order, stale beats of other slots and a misplaced ``ant_tlast`` around one
       good slot.
     - antenna stream rules, ANT_DISCARD, ANT_ERROR
   * - ``+test=registers``
     - Reset values, reserved bits, byte strobes, writes to read-only registers, DECERR above
       0x02B, rejected blocks sent by the testbench itself, EVENTS clear on write and
       ``cfg_irq``, CLEAR_COUNTS, a read and a write of one register in one cycle, address
       before data and data before address, responses held back by ``cfg_bready`` and
       ``cfg_rready``, and ``test_mode`` with both resets inactive.
     - AXI4-Lite behaviour, register table
   * - ``+test=core_reset``
     - ``core_rst_n`` alone for 16 cycles while the second slot of the partial case is being
       sent and a CMD write is in flight. Checks the streams during the reset, STATUS and CMD
       around it, the counters afterwards, a prm beat and AXI4-Lite accesses offered from the
       first cycle after release, and then a fresh slot with another slot identifier, cycle by
       cycle.
     - R5, core reset rules
   * - ``+test=cfg_reset``
     - ``cfg_rst_n`` alone twice during the partial case, once with a CMD write without strobes
       in flight and once with CLEAR_COUNTS in flight. The slots go on cycle by cycle, no command
       is created or replayed, and the AXI4-Lite slave accepts a read at the third edge after
       release and a write at the fourth.
     - R5, cfg reset rules
   * - ``+test=both_reset +seed=3``
     - Both resets at a random point of the partial case, then a fresh slot. Then the core reset
       alone, the cfg reset alone and both together are swept over 14 ``core_clk`` cycles, from
       before a CMD write is offered to after the STATUS read that follows it, with a fresh slot
       after each core reset and after each of the other two sweeps.
     - R5, both resets, reset in each cycle of a transfer between clocks

The slot identifiers of a fresh slot after a reset are changed by the testbench, in the header and
in ``ant_tuser`` alike, so that they differ from the slot that was cut. This changes no decision.

Late sink bench
---------------

``tests/cases/late_sink/corvo_jd_late_tb.sv`` is a second bench of ``corvo_jd``, listed as
``[[extra_bench]]`` in ``signoff/corvo_jd.toml``, so that the sign-off's mutants and coverage
checks run it beside the main bench; the sign-off's bench check runs the main bench alone. The
main bench file is locked and already has the twelve runs that a bench may have. It was written
from :doc:`specification`, section Schedule (Decision feedback and Output), and :doc:`interface`,
and reads nothing inside the block.

The decision feedback of field 2 starts at B_2 = max(M_2, D_1), while the packer may still send
field 1, and its first group pass (pass 1, group 0) cancels nothing and feeds forward from
B_2 + 16 until its first solve at B_2 + 280, which waits for the cycle P after the transfer of
field 1's last beat. In that window the packer and the canceller share the port of ``u_sd``.

The bench reads the case ``tests/cases/<case>`` (``+case=workload`` and ``+case=partial``). The prm
and ant sources offer a beat whenever the case has one left. The sink holds the first field of
every slot: ``sym_tready`` stays low until cycle B_2 + 16, where the bench takes D_1 from the
field's first offer (D_1 + 4) and M_2 from the transfer of the last beat of the slot's last
field-2 sweep (plus 32). From then on it takes the held beats without a gap, and it takes every
second field as soon as each beat is offered. It checks at the ports:

* each sym beat in data, ``sym_tlast`` and order,
* ``sym_tvalid``, ``sym_tdata`` and ``sym_tlast`` held while a beat waits,
* the cycle of the first offer of the field after each held field: D_2 + 4, with
  D_2 = max(B_2 + 280, P) + T(G) - 280 and T(G) the field's decision feedback without a wait,
* from then on the cycle that the case gives for every beat of that field and for the first offer
  of the next slot's first field, moved by the difference found at the first of these checks (the
  first slot after the reset does not wait, so the case's cycles hold for it unmoved),
* that every slot's first field was held and released, and that at least one held beat was
  transferred between B_2 + 16 and B_2 + 280.

In the workload case (two slots of four groups) the 132 beats of each held field that fit the
window are sent in it, and the first solve waits 87 cycles for the rest. In the partial case
(one, two and three groups) every held beat is sent in the window and no solve waits. The two
runs take about 1.6 s together.

``make late-bench`` builds the bench on its own with the kit's SRAM and cell models and runs both
cases. ``make late-bench-bad``, which ``make ci`` runs, plants the first fault of the table below
(``tests/cases/late_sink/fault.patch``) in a copy of ``rtl/``, and passes only when the workload
run ends in ``BENCH FAIL`` on a sym beat's data; a build error, a crash or a time-out (300 s)
fails it. It was seen to fail with the patch left out.

The bench was seen to fail on three copies of the RTL, each built with ``verilator`` like the
sign-off's bench and run on both cases:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Change in the RTL copy
     - Result
   * - ``rtl/canceller.sv`` line 374, the condition of the next pair's window read inverted
       (``if (!(more_pairs && ...))``), so that the canceller reads ``u_sd`` in every other
       cycle of the feedforward segment, in the first pass of group 0 too
     - both runs fail from the third held beat on (sym beat 2), the packer's reads having met the
       canceller's on ``u_sd``; the main bench passes all twelve runs on this copy
   * - the first solve's wait for the packer removed (``hold`` tied to 0)
     - workload fails from sym beat 140, where the solve overwrote ``u_sd`` under the packer;
       partial passes, since no solve waits there
   * - the wait taken from ``packer_idle`` one cycle late
     - workload fails twice: the field after each held field offered its first beat one cycle
       after the expected cycle; partial passes

A run of the bench with the release moved to B_2 + 300 failed on the check that a held beat was
sent in the window (0 beats).

``signoff run signoff/corvo_jd.toml --only lock,design,bench,mutants,coverage`` (``make
ci-signoff``, within ``.ci/run`` on a clean clone of commit c2d1c79, 3 threads, about 16 minutes
for all of ``make ci``): bench PASS (the twelve runs of the main bench), mutants PASS with 29 of
30 caught over all modules and 20 of 20 in control logic, the same figures and the same survivor as
before (the stuck bit of ``phase_q``, see Results below), and coverage PASS with 99.8% of lines
(1,225 of 1,227) and 99.6% of branches (557 of 559) over both benches, against 99.8% and 99.5% by
the main bench alone. The fault above lies outside the mutants' draw, which is why
``make late-bench-bad`` keeps it. The late sink bench does not run in the ECO revision's
configuration (``signoff/corvo_jd_eco.toml``), whose canceller has the same window read.

Running the testbench
---------------------

Build and run from the repository root:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module corvo_jd_tb -DFUNCTIONAL -DUNIT_DELAY=#0 \
     tb/corvo_jd_tb.sv $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
     $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
     $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v \
     $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
     $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
   obj_dir/Vcorvo_jd_tb +test=workload +period_ns=13.333

Limits
------

These rules of :doc:`interface` are not checked by any run:

* an event raised in the same ``cfg_clk`` cycle as a write of 1 to its EVENTS bit, and
  CLEAR_COUNTS in the same cycle as a counter increment, because the cycle of the internal event
  cannot be seen at the ports,
* that ``ant_tready`` and ``prm_tready`` do not depend on the valid inputs in the same cycle,
* counter saturation and the wrap of SLOT_COUNT, which need more slots or beats than a short run
  holds,
* other LANES values and scan shift, which no run exercises (``test_mode`` is exercised only with
  both resets inactive),
* in the base revision, the DAMP bit, which that revision reserves (the ECO revision's runs are
  described below).

The cycle of every sym beat is checked only in runs without stalls, and after a reset only for the
fresh slot. A command replayed while the counters are already 0 cannot be seen at the ports, so
the replay checks first make a counter nonzero.

Results
-------

The figures below come from ``signoff run signoff/corvo_jd.toml --only lock,design,bench,mutants``
and ``--only coverage`` on commit ca77b24, which ``make ci`` repeats on every landing.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench, twelve runs
     - PASS, about 31 s together; ``FIGURE slot_cycles 35780``, ``FIGURE lanes 6``
   * - bench from random start states (Verilator ``--x-initial unique``, seeds 1 to 3)
     - PASS, all runs
   * - mutants
     - PASS, one survivor
   * - coverage (lines and branches)
     - PASS (run on commit 47fe79e)

The survivor is bit 0 of the default input of the case multiplexer that selects the next value
of the canceller's phase register (``rtl/canceller.sv``, ``phase_q``; Yosys's ``$pmux``, pin A,
stuck at 0). The mutants run on the RTL of commit 8b00538 leaves this mutant, and only this one,
as a survivor, because its own proof on the whole block did not finish within its limit. The
default input carries the value of the solve branch and reaches ``phase_q`` only when the phase
is neither LOAD (0) nor PAIR (1). The solve branch holds the phase or loads LOAD, and ``phase_q``
never takes the value 3, so bit 0 of that input is already 0 whenever it is selected.

``make prove-mutant`` proves this with SymbiYosys (``tests/formal/phase_mutant.sby``, engine
``abc pdr``). It reads the canceller alone with the Yosys steps of the mutants check, finds the
case multiplexer in front of ``phase_q``, brings its select and default inputs out as ports and
asserts that bit 0 of the default input is 0 in every cycle in which no case item is selected.
Every input of the canceller is free in every cycle and only the first cycle is held in reset, so
the proof covers every input sequence that the rest of the block can apply. The mutated
multiplexer therefore gives the original value in every reachable state, and the mutant goes
through the same states and drives the same outputs cycle for cycle. The proof passes in about
26 s, most of it spent reading the RTL, and ``make ci`` runs it. A time-out (600 s), an error or
an undecided result fails the target.

``make prove-mutant-bad`` runs the same proof on bit 1 of the default input stuck at 0, an
observable mutation that sends the schedule back to LOAD in the first cycle of the solve phase.
The proof must end in a counterexample, which it finds at step 281, the first cycle of the solve
phase, in about 28 s. A build of the testbench with this change written into ``canceller.sv``
sends no soft symbol in ``+test=r2`` and stops on its watchdog (sym 0 of 88 beats).

The proof does not cover the state before the first reset, nor the netlists. A direct miter of
two whole canceller copies, with every output compared, was left undecided by ``abc pdr`` after
30 minutes, most likely because the datapath registers of both copies enter it, so it is not
used.

Two earlier survivors got better tests: an inverted term in a Booth encoder of the canceller,
which the realistic cases never reach (now reached by ``+test=extremes``), and the ``test_mode``
bypass of the core reset synchronizer (now checked in ``+test=registers``).

``make ci-cases`` regenerates the cases and compares them with the committed files. It was seen to
fail once on a committed ``sym.hex`` with one changed digit.

Damped-feedback revision
------------------------

The ECO revision adds damped feedback (:doc:`specification`, section Damped feedback (ECO)).
Its RTL, reference model and testbench are the base files with the patches ``eco/rtl.patch``,
``eco/model.patch`` and ``eco/tb.patch`` applied, and the base files stay as they are, so that
make still rebuilds the base revision. ``make eco-sources`` copies ``rtl/``, ``model/`` and
``tb/`` to ``build/eco/`` and applies the patches, and it stops if a hunk does not apply.
``designs/corvo_jd_eco.json`` names the patched copies, and ``signoff/corvo_jd_eco.toml`` judges
them with the same locked limits as the base revision. Run the checks of this section with:

.. code-block:: sh

   make ci-eco NUM_THREADS=4            # model tests, then lock, design and bench
   make ci-eco-function NUM_THREADS=4   # mutants and coverage

The patched model takes CTRL.DAMP as a value or as a function of the cycle, and copies it when
it accepts a header, as the core does. The patched ``model/test_model.py`` adds three tests:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Test
     - What it checks
   * - ``test_damp_rounding``
     - rounding toward zero on both signs (-1 to 0, -3 to -2, -31 to -23, 31 to 23 and others),
       and every six-bit value against the subtraction that the RTL's damping unit computes
   * - ``test_damp_bit``
     - with the bit clear the decisions are the base revision's, with it set the first pass
       differs and the stored decisions stay six-bit values, and every slot keeps the bit that
       was set at its header
   * - ``test_damp_mid_slot``
     - a write in mid-slot takes effect from the next header in both directions and moves no
       beat, and the copy is taken in the cycle of the header's transfer

``tests/gen_eco_cases.py`` writes the case ``tests/cases/damped`` with the patched model (run
``make eco-model`` first). It holds the two slots of the workload case and slot 1 again as slot 3.
DAMP is set before the first header and cleared 100 cycles after the last beat of the third
field, while slot 2 runs the first pass of its second field, so slots 1 and 2 are damped and
slot 3 is not. The generator checks that the write falls more than 1,000 cycles from every
header, that every beat of slots 1 and 2 differs from the undamped slot and that slot 3 equals
it. All 64 six-bit values occur among the first-pass decisions of the case. ``make ci-cases``
regenerates this case with the base cases and compares them with the committed files.

The ECO revision's bench has twelve runs. Those not listed below are the base runs unchanged.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Arguments
     - What the run does in the ECO revision
     - Covers
   * - ``+test=workload``
     - The base run with DAMP clear. DAMP is written 1 at the point of the damped case's write,
       and slot 2 must still match the undamped case beat for beat and cycle for cycle. CTRL
       reads 1 at the end. Prints ``FIGURE lanes`` and ``FIGURE slot_cycles``.
     - R4 (a write in mid-slot), bit clear
   * - ``+test=damped``
     - The damped case with no stall, every beat and its cycle against the model. CTRL reads 0
       at the end. Prints ``FIGURE lanes`` and ``FIGURE slot_cycles``.
     - R4, S4, bit set, a write in mid-slot
   * - ``+test=malformed,tuser``
     - The base runs malformed and tuser one after the other in one simulation, each from its
       own power-up reset, because a bench may have twelve runs at most.
     - as the two base runs
   * - ``+test=registers``
     - As the base run, with CONFIG bit 8 read as 1, and DAMP written and read back with and
       without the strobe of byte 0 and at byte address 0x00B.
     - register table of the ECO revision
   * - ``+test=cfg_reset``
     - As the base run, with DAMP set in slot 2 before the first cfg reset. CTRL must read 0
       after the reset, and slot 3, whose header follows the reset, must match the undamped
       case.
     - cfg reset clears DAMP

Each damping point and rule was broken once in a copy of the patched RTL, and the bench run
named in the table failed on it. The copies were run with ``signoff run --only bench`` on
commit aadf164.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Change in the RTL copy
     - Failing runs
   * - solver damping off (loop multiplier and band update)
     - damped, from beat 0
   * - previous-symbol operand (Lprev) not damped
     - damped, from beat 0
   * - window operands not damped
     - damped, from beat 0
   * - band update of the last row from the undamped copy
     - damped, from beat 0
   * - rounding toward minus infinity instead of zero
     - damped, from beat 0
   * - second pass damped too
     - damped, from beat 0
   * - canceller reads DAMP directly instead of the header's copy
     - workload and damped, the 176 beats of slot 2's second field
   * - cfg reset leaves DAMP set
     - cfg_reset, CTRL reads 1 after the reset

These rules of the ECO revision are not checked by any run:

* a write of DAMP accepted at the edge of a header's transfer, and the clear of DAMP at the
  third ``cfg_clk`` edge of a cfg reset next to a header, because every write and reset of the
  runs falls thousands of cycles from a header,
* damped slots with stalls on the streams, a core reset or G below 4, because the damped case
  has four groups and runs without stalls,
* the gate-level simulation, equivalence, timing and layout of the ECO revision, which have no
  netlist or database yet besides the synthesized netlist of ``make eco-synth``.

Results of the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below come from ``make ci-eco`` (``signoff run signoff/corvo_jd_eco.toml --only
lock,design,bench``) and ``signoff run signoff/corvo_jd_eco.toml --only mutants,coverage`` on
commit aadf164.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - model tests, the base ones and the three above
     - all 12 pass
   * - bench, twelve runs
     - PASS in 51 s; ``FIGURE slot_cycles 35780`` and ``FIGURE lanes 6`` in both the workload
       run (DAMP clear) and the damped run (DAMP set), because damping does not change the
       schedule
   * - mutants
     - PASS, 29 of 30 caught over all modules and 20 of 20 in control logic
   * - coverage
     - PASS, 99.5% of lines (1,232 of 1,238) and 99.1% of branches (562 of 567)

One drawn mutant lay in a damping unit (the sign term of the solver's imaginary part), and the
damped run caught it. The survivor is the stuck bit of the canceller's phase register that
survives in the base revision too (see Results above).

Own checks
----------

The sign-off command does not shift the scan chains, simulate with unknown values, compare the
insertion delays of the two clocks, measure utilization over the L or follow the SRAM read data.
Five checks of the project's own cover these targets on the final database. Run them all with:

.. code-block:: sh

   make own-checks

They read ``build/flow/6_final.odb`` unless you name another database with ``OWN_DB``, take the
chain record from ``build/flow/reports/scan_chains.json`` and write their netlists, benches and
logs into ``build/checks/``. Each script prints its progress and a ``PASS`` or ``FAIL`` line for
every item. A script that cannot run (a missing tool, file or report section, an unparsed line,
a crash or a time-out of 30 minutes) prints ``FAIL ... could not run`` and fails. ``make
own-checks-bad`` runs each check on a broken input and passes only when every check fails on the
item that was broken, not merely because it could not run.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Target
     - Measured by
     - Note
   * - ``core_clk`` at 75 MHz at ss_100C_1v60 with OCV, hold also at ff_n40C_1v95
     - ``signoff`` (slack, corners, sdc)
     -
   * - ``cfg_clk`` at 37.5 MHz, synchronous with ``core_clk``
     - ``signoff`` (sdc) and ``make clock-report``
     - the command checks the period, the script compares the clocks' mean arrivals
   * - functional and shift modes, shift at 25 MHz
     - ``signoff`` (slack, sdc)
     -
   * - full scan and clock gating
     - ``make scan-shift``
     - the command does not trace chains
   * - uncertainty, port budgets, drivers and loads
     - ``signoff`` (sdc, clocks)
     -
   * - outline, notch, pin sides, macro rules, layer settings
     - ``make check-floorplan`` (CI)
     -
   * - utilization 45% over the L
     - ``make check-utilization``
     - the command's ``utilisation_pct`` divides by the rectangle
   * - signals on met1 to met4, grid on met4 and met5
     - ``signoff`` (routing) and ``make check-floorplan``
     -
   * - static IR drop of 2.5% per rail
     - ``signoff`` (ir)
     -
   * - SRAM read data registered on arrival
     - ``make sram-reads``
     -
   * - no unknown control output after a reset
     - ``make xcheck``
     - the command's gate simulation runs with two states

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Target of ``make``
     - What it does
     - Bad input (``make NAME-bad``)
   * - ``scan-shift``
     - ``scripts/scan_shift.py`` writes the gate netlist from the database, traces the 16 chains
       in the database and holds their lengths, first and last flops and clocks to the stitching
       record. It requires every flop to be a scan flop and five clock gates. An Icarus bench,
       generated for the netlist, holds ``scan_en``, ``test_mode``, ``core_rst_n`` and
       ``cfg_rst_n`` at 1 and runs both clocks in phase at 40 ns, as in
       ``constraints/corvo_jd_shift.sdc``. It shifts an alternating pattern, a walking one, a
       walking zero and a pseudo-random sequence through every chain. After every edge each flop
       must hold its expected bit in chain order, and ``scan_out`` must give each bit exactly the
       chain's length of edges after it entered. Each clock gate must pass every edge.
     - a netlist copy with one flop's scan data tied low, and one with two neighbouring flops
       swapped (``--break-link``, ``--swap-flops``)
   * - ``xcheck``
     - ``scripts/xcheck.py`` simulates the gate netlist from the database in Icarus with four
       states, in functional mode and from unknown flops and memories. Both resets are held for 16
       ``core_clk`` cycles from power-up, then ``core_rst_n`` alone, ``cfg_rst_n`` alone and both
       together, each followed by a register write and read. From the first release to the end,
       every ``_tvalid``, ``_tready`` and ``_tlast`` output, the AXI4-Lite valids, readies and
       responses, and ``cfg_irq`` must be 0 or 1 a quarter period before each ``core_clk`` edge.
     - a netlist copy in which the register behind ``cfg_bvalid`` has its reset tied inactive
       (``--drop-reset cfg_bvalid``)
   * - ``clock-report``
     - ``scripts/clock_report.tcl`` gives the register clock latencies of both clocks at the slow
       and fast corners (mean, minimum, maximum and skew), those of the registers on port paths
       and those of the SRAM clock pins. The two clocks' means must lie within the
       specification's limit for clock arrival at port registers, 3% of the period or 500 ps in a
       block with macros, so 0.5 ns. It needs a database with a clock tree. Parasitics are
       estimated from placement unless you give a SPEF with ``OWN_SPEF``.
     - ``cfg_clk`` moved by 1.5 ns of source latency, three times the limit
   * - ``check-utilization``
     - runs ``scripts/check_floorplan.py`` on the final database, whose ``utilization_l`` line
       must pass (45% over the L, within 3%)
     - none of its own (``make check-floorplan-bad`` covers the script)
   * - ``sram-reads``
     - ``scripts/sram_reads.py`` requires that every used ``dout0`` bit of each SRAM reaches only
       data pins of flops, through buffers and at most one cell that selects between the new and
       the held word
     - one read data bit also fed into a gate that drives logic, in memory (``--unregister``)

These checks leave some things out:

* The scan bench gives every flop and latch 1 ns from clock to output and every gate no delay,
  so it tests the chains' connections and order, not their hold timing, which the command's
  slack in shift mode covers. The chain order is taken from the same database, since the record
  holds only each chain's length and end flops.
* The four-state run keeps every stream idle. Its register accesses exercise only the AXI4-Lite
  handshakes. The cell models' primitives can be more pessimistic about unknown values than the
  silicon.
* The port registers' distance from their clock's mean is printed but not judged, because the
  command's clocks check judges it.
* The read data check is structural and does not look at the clock of the capturing flop.
* Icarus needs the SRAM models' memory declared before its first use, so the simulations use
  run-time copies of the kit's models with that one line moved.

Results of the own checks
~~~~~~~~~~~~~~~~~~~~~~~~~

No final database exists yet. The checks were run on two databases of one flow run in
``build/flow``, the detailed placement (``5_place_dp.odb``, no clock tree) and the clock tree
stage (``6_cts.odb``, with placement parasitics), with the chain record of that run. On each
database ``make own-checks`` took about 4.5 minutes and ``make own-checks-bad`` about 8.5
minutes.

.. list-table::
   :header-rows: 1
   :widths: 16 26 30 28

   * - Check
     - 5_place_dp.odb
     - 6_cts.odb
     - Bad input, on 6_cts.odb
   * - ``scan-shift``
     - PASS
     - PASS with 15 chains of 453 flops on ``core_clk`` and one of 41 on ``cfg_clk``, 2,269 shift
       cycles and 5 clock gates, in 4 minutes
     - FAIL on chain 7 in both copies. With the link broken 927 ``scan_out`` values were wrong.
       With two flops swapped ``scan_out`` still matched and 785 cycles held a flop out of order.
   * - ``xcheck``
     - PASS
     - PASS with 12 control outputs of 280 samples each, none unknown, in 20 s
     - FAIL with ``cfg_bvalid`` unknown in 98 samples, ``cfg_awready`` and ``cfg_wready`` in 64
   * - ``clock-report``
     - FAIL, no clock tree
     - PASS, see the table below
     - FAIL with the means 1.699 ns apart at the slow corner and 1.418 ns at the fast one
   * - ``check-utilization``
     - PASS at 44.5% over the L
     - PASS at 45.0% over the L
     - none
   * - ``sram-reads``
     - PASS for 9 SRAMs of 32 bits each
     - PASS for 9 SRAMs of 32 bits each
     - FAIL on ``u_gram0.u_macro``

On ``6_cts.odb`` the clock report gives these latencies in ns, with placement parasitics. Some
leaf buffers also drive SRAM clock pins, whose loads come from typical-only views, so the figures
are estimates.

.. list-table::
   :header-rows: 1

   * - Clock and corner
     - Registers
     - Mean
     - Minimum
     - Maximum
     - Port registers
     - Farthest port register from the mean
   * - ``core_clk``, ss_100C_1v60
     - 6,795
     - 4.808
     - 4.202
     - 5.136
     - 396
     - 0.348
   * - ``cfg_clk``, ss_100C_1v60
     - 41
     - 5.007
     - 4.999
     - 5.016
     - 35
     - 0.009
   * - ``core_clk``, ff_n40C_1v95
     - 6,795
     - 1.898
     - 1.718
     - 2.091
     - 396
     - 0.132
   * - ``cfg_clk``, ff_n40C_1v95
     - 41
     - 1.816
     - 1.811
     - 1.821
     - 35
     - 0.005

The ``cfg_clk`` mean lies 0.199 ns after the ``core_clk`` mean at the slow corner and 0.082 ns
before it at the fast corner, within the limit of 0.5 ns.

On ``6_cts.odb`` the chain trace of ``scripts/check_floorplan.py`` stops at the hold buffers
(sky130_fd_sc_hd__dlygate4sd3_1) that the clock tree stage puts into scan paths, so 15 of its chain
items fail there while the scan shift passes through every chain. ``check-utilization`` reads only
the utilization line of that script.
