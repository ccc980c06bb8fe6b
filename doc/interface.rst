Corvo-JD interface
==================

This document gives everything that you can see at the ports and registers of ``corvo_jd``. The
word formats of the parameter block and the arithmetic are in :doc:`specification`, whose
sections on the parameter block and the schedule are part of the interface.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - processing clock, 75 MHz
   * - ``core_rst_n``
     - in
     - 1
     -
     - reset of the ``core_clk`` domain, active low, asynchronous assertion
   * - ``cfg_clk``
     - in
     - 1
     -
     - register clock, ``core_clk`` divided by 2, synchronous
   * - ``cfg_rst_n``
     - in
     - 1
     -
     - reset of the ``cfg_clk`` domain, active low, asynchronous assertion
   * - ``ant_tdata``
     - in
     - 128
     - ``core_clk``
     - antenna a in bits [16a + 15:16a], I in the low byte, Q in the high byte
   * - ``ant_tvalid``, ``ant_tready``
     - in, out
     - 1, 1
     - ``core_clk``
     - handshake of the antenna stream (slave)
   * - ``ant_tlast``
     - in
     - 1
     - ``core_clk``
     - last (367th) beat of a sweep
   * - ``ant_tuser``
     - in
     - 5
     - ``core_clk``
     - [4:3] slot identifier, [2] field (0 for the first), [1:0] group
   * - ``prm_tdata``
     - in
     - 32
     - ``core_clk``
     - parameter block word
   * - ``prm_tvalid``, ``prm_tready``
     - in, out
     - 1, 1
     - ``core_clk``
     - handshake of the parameter stream (slave)
   * - ``prm_tlast``
     - in
     - 1
     - ``core_clk``
     - last word of a parameter block
   * - ``sym_tdata``
     - out
     - 64
     - ``core_clk``
     - four decisions, decision i in bits [16i + 15:16i]
   * - ``sym_tvalid``, ``sym_tready``
     - out, in
     - 1, 1
     - ``core_clk``
     - handshake of the soft-symbol stream (master)
   * - ``sym_tlast``
     - out
     - 1
     - ``core_clk``
     - last beat of a field
   * - ``cfg_aw*``, ``cfg_w*``, ``cfg_b*``, ``cfg_ar*``, ``cfg_r*``
     - both
     - AXI4-Lite
     - ``cfg_clk``
     - register access, 12-bit addresses, 32-bit data
   * - ``cfg_irq``
     - out
     - 1
     - ``cfg_clk``
     - interrupt, active high level
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable and clock-gate test enable
   * - ``test_mode``
     - in
     - 1
     - both
     - bypasses the reset synchronizers
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - both
     - scan chains; ``scan_out`` is low until the chains are stitched in the layout

All streams follow AXI4-Stream: a beat is transferred in a cycle in which valid and ready are both
high, and the block never withdraws ``sym_tvalid`` or changes ``sym_tdata`` or ``sym_tlast``
before the transfer. ``ant_tready`` and ``prm_tready`` do not depend on the valid inputs in the
same cycle.

Parameter stream
----------------

``prm_tready`` is high while the loader waits for a header, while it loads a block and while it
drops the rest of a rejected block. After a complete block it is low until the decision feedback
of the slot's second field has ended (cycle D_2 of the schedule). The loader accepts one word per
cycle. A rejected block raises PRM_ERROR and increments ``PRM_ERROR_COUNT``, and the slot is not
processed.

Antenna stream
--------------

The antenna interface sends, for each field of a slot and each group in order, one sweep of 367
beats with ``ant_tuser`` = {slot identifier, field, group} and ``ant_tlast`` on the 367th beat.
``ant_tready`` is high only while the matched filter waits for a beat of the sweep it expects.

A beat whose ``ant_tuser`` differs from the expected slot identifier, field or group is accepted
and dropped, increments ``DISCARD_COUNT`` and raises the ANT_DISCARD event. After a dropped beat
``ant_tready`` stays high. Sweeps of a rejected slot, of a slot cut by a core reset, or sent out
of order are therefore dropped until the expected sweep arrives. A sweep that never arrives stops
the slot, which a core reset ends. After a core reset or a rejected block, the next block must
use a slot identifier other than that of the slot that was cut or rejected.

A matching beat is used whatever its ``ant_tlast``. If ``ant_tlast`` is low on the 367th matching
beat of a sweep, or high on another matching beat, the ANT_ERROR event is raised, and processing
goes on unchanged.

Soft-symbol stream
------------------

Each field of a slot gives 44G beats, where G is the slot's group count. Beat k holds the
decisions of group g = floor(k / 44), symbol n = floor(k / 2) mod 22, rows 4 (k mod 2) to
4 (k mod 2) + 3 in bits [15:0] to [63:48]. A decision has I in its low byte and Q in its high byte,
each sign-extended from 6 bits. ``sym_tlast`` marks the last beat of each field. The cycle of each
beat without back-pressure is fixed by the schedule in :doc:`specification`.

The decision feedback waits while the packer has not sent the previous field (see the schedule),
so back-pressure on ``sym`` delays the next field's decisions and never overwrites a decision that
has not been sent.

Registers
---------

Addresses are byte addresses. Bits [1:0] of an address are ignored. Reserved bits read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x434A0001
     - block identifier
   * - 0x004
     - CONFIG
     - RO
     - LANES, and 0x100 + LANES in the ECO revision
     - [3:0] LANES, [8] damped feedback present (0 in the base revision, 1 in the ECO revision)
   * - 0x008
     - CTRL
     - RW
     - 0
     - [0] DAMP, damped feedback of the slots whose header is accepted while it is set; reserved
       in the base revision (reads 0, writes ignored)
   * - 0x00C
     - CMD
     - WO
     - 0
     - [0] CLEAR_COUNTS: writing 1 clears SLOT_COUNT, DISCARD_COUNT, PRM_ERROR_COUNT and
       SLOT_CYCLES; reads 0
   * - 0x010
     - STATUS
     - RO
     - 0
     - [0] BUSY, a slot is in progress; [1] CORE_RESET, the core is in reset; [5:4] slot
       identifier of the last header that started a load (a header rejected at once changes
       neither BUSY nor this field), also of a block rejected later; cleared by a core reset
   * - 0x014
     - EVENTS
     - RW1C
     - 0
     - [0] SLOT_DONE, [1] PRM_ERROR, [2] ANT_DISCARD, [3] ANT_ERROR
   * - 0x018
     - IRQ_ENABLE
     - RW
     - 0
     - bits as EVENTS
   * - 0x01C
     - SLOT_COUNT
     - RO
     - 0
     - [15:0] slots completed, wraps
   * - 0x020
     - DISCARD_COUNT
     - RO
     - 0
     - [15:0] antenna beats dropped, saturates
   * - 0x024
     - PRM_ERROR_COUNT
     - RO
     - 0
     - [15:0] parameter blocks rejected, saturates
   * - 0x028
     - SLOT_CYCLES
     - RO
     - 0
     - [15:0] cycles of the last completed slot, from the header's transfer to the transfer of
       field 2's last beat, both counted; saturates

``cfg_irq`` is high while any bit of EVENTS & IRQ_ENABLE is set. BUSY rises in the cycle after
the header is accepted, and STATUS[5:4] takes the header's slot identifier one cycle later. BUSY
falls in the second cycle after the transfer of field 2's last beat, or in the cycle after a block
is rejected. An event is set in EVENTS within four ``cfg_clk`` cycles of its cause.

In the ECO revision DAMP selects the damped feedback of :doc:`specification`, section Damped
feedback (ECO). The core copies DAMP when it accepts a slot's header and uses the copy for the
whole slot, so a write takes effect from the next header and never changes a slot in progress.
The copy is the value that DAMP holds before the ``core_clk`` rising edge at which the header is
transferred. A write changes DAMP at the ``cfg_clk`` edge at which it is accepted, so a header
transferred at that edge still takes the old value. A header whose block is rejected later
also takes a copy, which the next header replaces.

AXI4-Lite behaviour
-------------------

No AXI4-Lite output depends on an input in the same cycle, because the 13.3 ns budgets on both
sides leave no time for such a path. A write is accepted in the cycle after ``cfg_awvalid`` and
``cfg_wvalid`` are first seen high together with no write response pending (a response taken
in that cycle still counts as pending), and
``cfg_awready`` and ``cfg_wready`` are then high together for that one cycle. The response
follows in the next cycle and is held until ``cfg_bready``. A read is accepted
when ``cfg_arvalid`` is high and no read data is pending; the data follow in the next cycle and
are held until ``cfg_rready``. ``cfg_wstrb`` selects the bytes written. A bit of CMD or EVENTS acts
only if the strobe of its byte is set.

.. list-table:: Responses
   :header-rows: 1

   * - Access
     - Response
   * - read or write of a mapped register
     - OKAY (0b00)
   * - write to a read-only register
     - OKAY, no effect
   * - write to CMD while the core is in reset (see below)
     - SLVERR (0b10), no effect
   * - read or write of an address above 0x02B
     - DECERR (0b11), reads return 0, writes have no effect

Requests that meet on one register:

* A read and a write accepted in the same cycle are both served. The read returns the value from
  before the write. A read and a write offered in the same cycle are accepted one cycle apart,
  the read first.
* An event raised in the same ``cfg_clk`` cycle as a write of 1 to its EVENTS bit stays set.
* CLEAR_COUNTS clears the counters at the ``core_clk`` rising edge after the ``cfg_clk`` edge at
  which the write is accepted, and an increment at that edge is lost. A read returns a counter as
  it stands before the edge at which the read is accepted.
* Commands are served in the order of their writes, one per write.

Resets
------

Each reset may be asserted at any time, alone or together with the other, for at least 16 cycles
of ``core_clk``. Both clocks run during a reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
     - After release
   * - ``core_rst_n``
     - ``ant_tready`` and ``prm_tready`` fall and ``sym_tvalid`` falls at once; the slot in
       progress is lost, and SLOT_COUNT, DISCARD_COUNT, PRM_ERROR_COUNT, SLOT_CYCLES, BUSY and
       the core's side of every event and command are cleared; STATUS.CORE_RESET reads 1 and
       writes to CMD get SLVERR from the third ``cfg_clk`` rising edge after assertion; a CMD
       write accepted before that edge gets OKAY, and the reset clears the counters whether or
       not the core took the command
     - ``prm_tready`` is low at the first three ``core_clk`` rising edges, so a header offered from
       the first cycle after release is transferred at the fourth; CORE_RESET reads 0
       and CMD writes are served from the third ``cfg_clk`` rising edge
   * - ``cfg_rst_n``
     - every AXI4-Lite ready and valid output falls at once and ``cfg_irq`` falls; CTRL,
       IRQ_ENABLE and EVENTS are cleared; a command written but not yet taken by the core is
       dropped; slot processing goes on with the DAMP value that its header copied
     - the slave accepts a read from the third ``cfg_clk`` rising edge, and a write offered then
       is accepted at the fourth
   * - both
     - both of the above
     - both of the above

Memories are not cleared by a reset. A slot cut by a reset is never resumed, and the next slot
needs a complete parameter block.

In the ECO revision DAMP is cleared at the third ``cfg_clk`` rising edge after ``cfg_rst_n`` is
asserted, because the core samples it, so a header transferred at that edge or earlier takes
the value from before the reset. A core reset alone leaves CTRL as it is, and the next slot
copies DAMP again.
