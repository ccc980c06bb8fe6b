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
random back-pressure to the sink, including one long hold-off in most fields, so that the next
field's decision feedback waits for the packer.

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
* after a cfg reset, the AXI4-Lite outputs low at the first two ``cfg_clk`` edges and a read and a
  write offered from the first cycle after release accepted at the third edge.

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
       a good slot. Counters, EVENTS and the good slot's beats and cycles.
     - parameter block rules, PRM_ERROR, ANT_DISCARD
   * - ``+test=tuser``
     - A sweep out of order, stale beats of other slots and a misplaced ``ant_tlast`` around one
       good slot.
     - antenna stream rules, ANT_DISCARD, ANT_ERROR
   * - ``+test=registers``
     - Reset values, reserved bits, byte strobes, writes to read-only registers, DECERR above
       0x028, rejected blocks sent by the testbench itself, EVENTS clear on write and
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
       is created or replayed, and the AXI4-Lite slave accepts at the third edge after release.
     - R5, cfg reset rules
   * - ``+test=both_reset +seed=3``
     - Both resets at a random point of the partial case, then a fresh slot. Then the core reset
       alone, the cfg reset alone and both together are swept over 14 ``core_clk`` cycles, from
       before a CMD write is offered to after the STATUS read that follows it, with a fresh slot
       after each core reset and after each of the other two sweeps.
     - R5, both resets, reset in each cycle of a transfer between clocks

The slot identifiers of a fresh slot after a reset are changed by the testbench, in the header and
in ``ant_tuser`` alike, so that they differ from the slot that was cut. This changes no decision.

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
* the DAMP bit of the ECO revision, which the base revision reserves.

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

The survivor is a stuck bit in the default input of the multiplexer that computes the next value
of the canceller's phase register (``rtl/canceller.sv``, the pair phase). That input is taken
only while the decision feedback is not running, and the phase register then always holds its
load value, whose bit 0 is already 0, so no input sequence can show the change. The proof that
would replace it did not finish on the full design, so it stays listed as a survivor.

Two earlier survivors got better tests: an inverted term in a Booth encoder of the canceller,
which the realistic cases never reach (now reached by ``+test=extremes``), and the ``test_mode``
bypass of the core reset synchronizer (now checked in ``+test=registers``).

``make ci-cases`` regenerates the cases and compares them with the committed files. It was seen to
fail once on a committed ``sym.hex`` with one changed digit.
