Corvo-JD specification
======================

Corvo-JD is the joint detector of one carrier in a TD-SCDMA uplink receiver. It takes the eight
antenna streams of the carrier, separates up to four virtual-MIMO groups (two users on the same
codes and midamble shift in each group), and sends 6-bit complex soft decisions for 32 code
channels to the decoder. The baseband chip holds three copies, one per carrier, so the block is
hardened once and placed three times.

This document is the plan of the block: its units, memories, word formats, arithmetic, schedule,
clocks and floorplan. What is seen at the ports and registers is specified in
:doc:`interface`, and the physical plan is derived in :doc:`floorplan`.

Slot and data flow
------------------

A slot lasts 675 us, which is 50,625 cycles of ``core_clk`` at 75 MHz. It holds two data fields
of 352 chips. At spreading factor 16 a field carries 22 symbols on each of the 8 code channels of
a group (2 users x 4 codes), so 704 decisions per field when four groups are present. A slot
carries G groups, with G from 1 to 4, always numbered 0 to G-1.

A slot is processed in these steps:

1. Parameter load. The channel-estimation processor sends one parameter block per slot on the
   ``prm`` stream. The parameter loader checks it and writes the code words, the MMSE weights,
   the joint channels and the Gram data to their memories.
2. Effective channels. Once the joint channels are loaded, the MAC array forms the effective
   channel of each user in its own combined stream (weights times joint channels). This
   overlaps the load of the Gram data.
3. Matched filter. For each field the antenna interface replays the field's samples once per
   group (a sweep of 367 beats: 352 chips and the 15 that follow). Per chip the MAC array
   combines the 8 antennas into the group's two streams and runs the 16-tap channel matched
   filter of each user. The despreader correlates each user's filter output with its four codes
   over 16 chips and writes one matched-filter output per symbol and code channel.
4. Block decision feedback, two passes per field. Within a pass, groups are processed in order
   0 to G-1. For each group the canceller first subtracts the other groups' decisions from the
   matched-filter outputs through unfiltered cross-group blocks, then applies the feedforward
   filter (the inverse of the upper unit band and the reciprocal diagonal) backwards over the
   field, and the solver then decides the symbols forwards, one row per cycle.
5. Output. After the second pass the decisions of the field are sent on the ``sym`` stream,
   four per 64-bit beat, in group, symbol and code order.

The matched filter of field 2 runs while the decision feedback of field 1 runs, because they use
different memories (``u_mf1`` and ``u_mf0``) and different units.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
     - Clock
   * - Parameter loader
     - ``prm_loader``
     - parses and checks the parameter block, writes ``u_wef``, ``u_jch`` and the Gram banks
     - ``core_clk`` (gated)
   * - MAC array
     - ``mac_array``
     - LANES complex multiply-accumulate lanes, a 16-deep delay line of the two combined
       streams, a 48-entry coefficient register (16 weights, 32 effective-channel taps)
       loaded from ``u_wef`` at the start of each sweep; also forms the effective channels
     - ``core_clk`` (gated)
   * - Despreader
     - ``despreader``
     - 8 code channels of one group at a time, scaling and saturation to 8-bit I/Q, writes the
       matched-filter banks
     - ``core_clk`` (gated)
   * - Canceller
     - ``canceller``
     - 16 complex multipliers for the cross-group, next-symbol and previous-symbol terms, a
       window of the other groups' decisions over four symbols, accumulators for two symbols
     - ``core_clk`` (gated)
   * - Solver
     - ``solver``
     - the one-cycle row loop, the in-symbol band update, rounding and clipping, writes
       ``u_sd``; the same loop runs the feedforward back-substitution
     - ``core_clk`` (gated)
   * - Sequencer
     - ``sequencer``
     - slot schedule, ping-pong and hazard control, clock-gate enables, counters
     - ``core_clk``
   * - Registers
     - ``csr``, ``axil_slave``
     - AXI4-Lite slave, control and status registers
     - ``cfg_clk``
   * - Output
     - ``sym_packer``
     - reads ``u_sd``, packs four decisions per beat, ``sym`` stream master
     - ``core_clk``
   * - Wrappers
     - ``sram_512x32``, ``sram_256x32``, ``clock_gate``, ``reset_sync``
     - kit macros and cells behind project modules
     - both

LANES is the sizing parameter of ``mac_array`` and of the top level. It takes the values 6, 7,
8, 10 or 12. A chip of one group needs 48 complex products, so a chip takes
C = ceil(48 / LANES) cycles of the array. The value in use is reported in the ``CONFIG``
register.

Memories
--------

All nine memories are kit macros used through port 0 alone. Port 1 is tied off (``csb1`` high).
Read data is registered on arrival in a flop of the wrapper, so a read issued in cycle t gives
its data to the logic in cycle t + 2. Each address and write-mask pin is driven by a strong
buffer inside the wrapper.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
     - Writer
     - Readers
   * - ``u_jch``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - joint channels, two antennas per word
     - loader
     - MAC array
   * - ``u_wef``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - weights, effective channels and code words
     - loader, MAC array
     - MAC array, despreader
   * - ``u_gram0`` to ``u_gram3``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - factored Gram bands and cross-group blocks, bank b holds rows 2b and 2b+1 of every
       column
     - loader
     - canceller, solver
   * - ``u_mf0``, ``u_mf1``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - matched-filter outputs of field 1 and field 2, and the feedforward output of the
       group being solved
     - despreader, solver
     - canceller, solver
   * - ``u_sd``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - decisions of one field
     - solver
     - canceller, packer

Complex values are stored in 16 bits as I in bits [7:0] and Q in bits [15:8], both two's
complement. Two values share a word with the even index in bits [15:0] and the odd index in
bits [31:16]. Decisions are stored sign-extended from 6 to 8 bits.

.. list-table:: Memory maps (v = 2g + u is the user index, r = 4u + c the row of code c of user u)
   :header-rows: 1

   * - Memory
     - Address
     - Contents
   * - ``u_wef``
     - 16g + 8u + a
     - weight W(g, u, a) of antenna a, bits [15:0]
   * - ``u_wef``
     - 64 + 16v + k
     - effective-channel tap heff(g, u, k), bits [15:0], upper half zero
   * - ``u_wef``
     - 192 + 4g + i
     - code words of channels 2i (bits [15:0]) and 2i + 1 (bits [31:16]) of group g
   * - ``u_jch``
     - 64v + 4k + p
     - joint-channel tap k of user v at antennas 2p and 2p + 1
   * - ``u_gram`` b
     - 96g + A
     - column word A of group g, rows 2b and 2b + 1
   * - ``u_mf`` f
     - 88g + 4n + r/2
     - matched-filter outputs y(g, n, r) of symbol n, rows r and r + 1 (r even)
   * - ``u_mf`` f
     - 352 + 4n + r/2
     - feedforward outputs z(n, r) of the group being solved
   * - ``u_sd``
     - 88g + 4n + r/2
     - decisions x(g, n, r)

Gram words of a group
~~~~~~~~~~~~~~~~~~~~~

The Gram data of a group occupy 96 column words A. Each column word holds one column of an 8 x 8
block, rows 0 to 7, spread over the four banks. Coefficients are complex with I and Q in Q1.6
(value = integer / 64).

.. list-table::
   :header-rows: 1

   * - A
     - Block
     - Element (r, c) of column c
   * - c
     - in-symbol block M0
     - Lin(r, c) for r > c, Uin(r, c) for r < c, Dinv(r) for r = c
   * - 8 + c
     - previous-symbol block of L
     - Lprev(r, c)
   * - 16 + c
     - next-symbol block of U
     - Unext(r, c)
   * - 24 + 24j + 8o + c
     - cross-group block of the j-th other group h(j), offset o - 1
     - C(g, j, o)(r, c)

The other groups h(j) of group g are the three group numbers other than g in increasing order
(for g = 1: h(0) = 0, h(1) = 2, h(2) = 3). Blocks for groups at or above G are loaded but never
used.

Parameter block
---------------

A parameter block holds N = 1 + 532G words in this order:

.. list-table::
   :header-rows: 1

   * - Section
     - Words
     - Word w of the section
     - Written to
   * - header
     - 1
     - see below
     - loader registers
   * - code words
     - 4G
     - w = 4g + i
     - ``u_wef`` 192 + w
   * - weights
     - 16G
     - w = 16g + 8u + a
     - ``u_wef`` w
   * - joint channels
     - 128G
     - w = 64v + 4k + p
     - ``u_jch`` w
   * - Gram data
     - 384G
     - w = 384g + 4A + b
     - ``u_gram`` b, address 96g + A

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [31:24]
     - SYNC
     - 0xC5
   * - [23:22]
     - SLOT_ID
     - slot identifier, repeated in ``ant_tuser`` of the slot's sweeps
   * - [21:20]
     - GROUPS
     - G - 1
   * - [19:16]
     - SHIFT_EFF
     - right shift of the effective channels
   * - [15:12]
     - SHIFT_COMB
     - right shift of the combined streams
   * - [11:8]
     - SHIFT_MF
     - right shift of the matched filter
   * - [7:4]
     - SHIFT_DESP
     - right shift of the despreader
   * - [3:0]
     - reserved
     - must be 0

A code word gives the 16 chips of a code channel as signs, chip j in bit j, where 1 stands for
-1. The channel-estimation processor folds the channelization code, the scrambling code and the
chip phase rotation into these signs. Weight and code words are written as received. Bits
[31:16] of weight words are not used.

A block is rejected when its header has a wrong SYNC or nonzero reserved bits, when ``prm_tlast``
comes before word N - 1, or when word N - 1 arrives without ``prm_tlast``. A rejected block
raises the PRM_ERROR event. The loader then drops words up to and including the next word with
``prm_tlast`` (unless that word was the one that ended the block) and waits for a new header. A
header word that carries ``prm_tlast`` is rejected, and the loader waits for a header from the
next cycle without dropping words.
The memories hold a mix of old and new data after a rejected block, which does no harm because
a slot starts only with a complete block. Effective channels already started by a rejected block
run to their end without memory access. If the next block's joint channels are complete before
they end, its effective channels start when they end.

Arithmetic
----------

All arithmetic is on integers. For a complex value each operation acts on I and Q separately,
and complex products are exact: (a + jb)(c + jd) = (ac - bd) + j(ad + bc). The conjugate of
c + jd is c - jd. Two operators are used:

* rnd(v, s) = floor((v + 2^(s-1)) / 2^s) for s > 0, and v for s = 0 (round half up),
* satN(v) = v limited to the range -2^(N-1) to 2^(N-1) - 1.

Front end
~~~~~~~~~

Here W(g, u, a) are the weights, h(v, a, k) the joint channels, r(a, t) antenna a's sample of
beat t of the sweep (t from 0 to 366), and sigma(g, q, j) = +1 or -1 chip j of code channel q.
Shifts are the header's.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
     - Range
   * - effective channel
     - heff(g, u, k) = sat8(rnd(sum over a of W(g, u, a) h(2g + u, a, k), SHIFT_EFF))
     - k = 0 to 15
   * - combined stream
     - s(u, t) = sat8(rnd(sum over a of W(g, u, a) r(a, t), SHIFT_COMB))
     - t = 0 to 366
   * - matched filter
     - m(u, t) = sat12(rnd(sum over k of conj(heff(g, u, k)) s(u, t + k), SHIFT_MF))
     - t = 0 to 351
   * - despreader
     - y(g, n, 4u + c) = sat8(rnd(sum over j of sigma(g, 4u + c, j) m(u, 16n + j), SHIFT_DESP))
     - n = 0 to 21, j = 0 to 15

Decision feedback
~~~~~~~~~~~~~~~~~

For field f, pass p (1 or 2) and group g, the decision feedback runs three steps. Here x(h, n, c)
is the decision of group h, symbol n and row c as held in ``u_sd`` when it is read, and is 0 for
n below 0 or above 21. In the base revision x~ = x. With damped feedback (the ECO) x~ is defined
in the section on the ECO.

The set of groups cancelled is H = {h < g} in pass 1 and H = {h < G, h != g} in pass 2, so
earlier groups contribute their current-pass decisions and later groups their first-pass
decisions.

1. Cancel, for every n and r::

      acc = 64 y(g, n, r) - sum over h in H, o = 0..2, c = 0..7 of C(g, j(h), o)(r, c) x~(h, n + o - 1, c)
      y'(n, r) = sat10(rnd(acc, 6))

2. Feedforward, for n from 21 down to 0 and r from 7 down to 0, with w(22, r) = 0::

      acc = 64 y'(n, r) - sum over c > r of Uin(r, c) w(n, c) - sum over c of Unext(r, c) w(n + 1, c)
      w(n, r) = sat10(rnd(acc, 6))
      z(n, r) = sat8(rnd(Dinv(r) w(n, r), 6))

3. Solve, for n from 0 to 21 and r from 0 to 7, with x(g, -1, c) = 0::

      acc = 64 z(n, r) - sum over c of Lprev(r, c) x~(g, n - 1, c) - sum over c < r of Lin(r, c) x~(g, n, c)
      x(g, n, r) = sat6(rnd(acc, 6))

Each decision is written to ``u_sd`` as soon as it is made, over the previous pass's value.

The Gram matrix of a group, A, is block tridiagonal in symbols and is not Hermitian, because
each user is matched-filtered in its own combined stream. The channel-estimation processor
factors it as A = U D L, with U unit upper, D diagonal and L unit lower, and loads the
steady-state blocks: Uin and Unext of U, Lin and Lprev of L, and Dinv = 1 / D. Then
D^-1 U^-1 A = L, so the feedforward leaves each row dependent only on rows decided before it.
The cross-group blocks C are loaded unfiltered. Their terms are removed before the feedforward,
so interference from other groups is cancelled over its whole extent and not only over the
three symbol offsets that the blocks span.

Example (the noise-free pair of design review case R2): rows 0 and 4 of group 0 with
A = [[1, 0.5], [0.5, 1]] and no other coefficients give U = [[1, 0.5], [0, 1]],
D = diag(0.75, 1) and L = [[1, 0], [0.5, 1]]. For sent symbols +16 and -16 the matched-filter
outputs are +8 and -8, the feedforward gives z = (+16, -8) after quantization of Dinv(0) to
85/64, and the solve returns +16 and -16.

The solver loop
~~~~~~~~~~~~~~~

Each clipped 6-bit decision x(g, n, r) is multiplied by Lin(r + 1, r), subtracted from row
r + 1's accumulator, rounded and clipped in the next cycle. In the same cycle the decision updates
the later rows of the symbol through the band update and, through Lprev, the accumulators of the
next symbol. Groups are solved in order, so nothing can be interleaved into the loop.

The solve and the feedforward have separate loops in the solver. The solve loop holds only the
6-bit decision, in ``decision_q`` and its copies ``decision_copy_q``. ``decision_q`` feeds the real
part of the loop's product and ``decision_copy_q[0]`` the imaginary part, each with its own copy
of the nearest band term's Booth digits, so that no register drives more than eight multiplier
loads. The head update resolves only the low seven bits of the next row. Its upper sum and carry
bits go into the free upper bits of the loop's first product rows, so the loop's tree has nine
rows and four levels of compressors. The clip is decided from the carry-save total without a
full-width add: one prefix tree gives the carry into the value's sign bit and the total's sign,
and constant-sum tests on the upper bits tell whether the value fits in six bits. The
feedforward values (sat10) have their own register ``forward_q``, multiplier and clip, and the
band update selects between the two registers by the mode of the symbol. Nets that the synthesis
must keep hold the loop's tree, prefix trees and clip to their designed depth.

Stage budget of the solve loop at ss_100C_1v60: decision register (0.8 ns); partial products
(0.3 ns); four levels of XOR and majority compressors (about 0.85 ns each); a prefix tree for
the carry into the sign bit and the fit tests (2.2 ns); clip select (0.6 ns). With 5% OCV,
scan-flop setup and 0.4 ns uncertainty this leaves about 4 ns with ideal wires. Every path
through the decision registers must keep at least 2.5 ns of setup slack in the base revision,
because the ECO inserts its logic there. The feedforward loop needs only positive slack.

Schedule
--------

The schedule is fixed by the rules below, so every output beat has a known cycle when no stream
stalls. Cycle numbers count ``core_clk`` rising edges. "The cycle after X" is the cycle that
follows the one in which X happens.

Parameter load and effective channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The loader accepts one word per cycle while ``prm_tvalid`` is high. The effective channels start
in the cycle E0 after the last joint-channel word is accepted and end at E1 = E0 + 144G + 8. The
load ends in the cycle L1 after the word with ``prm_tlast`` is accepted. The matched filter of
field 1 starts at max(E1, L1). The Gram words follow the joint channels, so with no long stall on
``prm`` this is L1.

Matched filter
~~~~~~~~~~~~~~

A field takes G sweeps, one per group in order. A sweep that starts in cycle S loads the
coefficient register and the group's code words from ``u_wef`` (52 reads) and can accept its first
beat from cycle S + 56. After a beat is accepted in cycle a, the next beat can be accepted from
cycle a + C. After the 367th beat, accepted in cycle a366, the sweep ends and the next one starts
in cycle a366 + 32. The matched filter of a field ends at M_f = a366 + 32 of its last sweep, and
that of field 2 starts at M_1.

Beats that arrive while no sweep waits are held off by ``ant_tready`` low. A waiting sweep drops
a beat of another sweep in one cycle (see :doc:`interface`), so each dropped beat delays the
sweep by one cycle.

With no stall a sweep takes 88 + 366C cycles.

Decision feedback
~~~~~~~~~~~~~~~~~

The decision feedback of field 1 starts at B_1 = M_1, and that of field 2 at
B_2 = max(M_2, D_1), where D_1 is the end of field 1's decision feedback. A field runs the group
passes (pass 1, groups 0 to G-1, then pass 2, groups 0 to G-1) back to back. With Gd the number
of groups in H, a group pass takes::

   T(Gd) = 16 + 11 (24 + 24 Gd) + 22 x 12 + 8 = 552 + 264 Gd cycles

made of 16 cycles to load the in-symbol block, 11 pairs of symbols of cancelling (24 cycles per
cancelled group) and feedforward (24 cycles), 22 symbols of solving (12 cycles each), and 8
cycles to drain. The solve of the first group pass of a field (pass 1, group 0) starts 280 cycles
into its group pass, but never before the cycle P after the transfer of the previous field's last
beat, because it overwrites ``u_sd``. For field 1 the previous field is field 2 of the previous
slot. The first slot after a core reset does not wait. This is the only wait inside the decision
feedback. The field ends at D_f, the cycle after its last group pass.

For G = 4 a field takes 4 x 552 + 264 x (0 + 1 + 2 + 3) + 4 x (552 + 792) = 9,168 cycles without
the wait.

Output
~~~~~~

The packer starts at D_f. With ``sym_tready`` high, beat k of the field is transferred in cycle
D_f + 4 + 2k, and ``sym_tvalid`` is low between beats. A field has 44G beats. After a beat is
transferred late because of back-pressure, the next beat is offered from two cycles later. The
packer ends in the cycle after the transfer of the beat with ``sym_tlast``.

Next slot
~~~~~~~~~

The loader accepts the next header from cycle D_2 of the slot, while the packer sends field 2.
The slot counts as complete when the last beat of field 2 is transferred.

Cycle budget
~~~~~~~~~~~~

.. list-table:: Slot of four groups with no stall, LANES = 8 (C = 6)
   :header-rows: 1

   * - Phase
     - Cycles
   * - parameter load (2,129 words), effective channels overlapped
     - 2,129
   * - matched filter, field 1 (4 sweeps of 2,284)
     - 9,136
   * - decision feedback, field 1 (matched filter of field 2 overlapped)
     - 9,168
   * - decision feedback, field 2, with a wait of 75 cycles for the packer
     - 9,243
   * - output of field 2 (176 beats)
     - 355
   * - total (the SLOT_CYCLES value)
     - 30,031

The locked goal holds a slot to 22,000 + 96,000 / LANES cycles (34,000 at 8 lanes, 38,000 at 6).
For the other lane counts the matched filter sets the pace where it is longer than a field's
decision feedback: at LANES = 6 a field's matched filter takes 12,064 cycles and the slot 35,780
cycles.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Function mode
     - Shift mode
   * - ``core_clk``
     - port
     - 13.333 ns (75 MHz)
     - 40 ns (25 MHz)
   * - ``cfg_clk``
     - port, ``core_clk`` divided by 2 outside the block
     - 26.667 ns, rising edges on every second ``core_clk`` rising edge
     - 40 ns, in phase with ``core_clk``

Paths between the two clocks are synchronous and timed. No synchronizer lies between them.

Each clock has its own active-low reset port. Inside each domain a ``reset_sync`` makes two
resets from its port:

* the local reset, asserted asynchronously and released after two rising edges of the domain's
  clock, which clears every flop that is seen only inside the domain,
* the registered reset, asserted and released through two flops of the domain's clock, which
  clears synchronously every flop whose output is sampled by the other domain, and which is the
  only form of the reset that is sent to the other domain.

A change of reset therefore reaches the other domain only on a clock edge of its own domain, as a
timed level, so no flop in the other domain samples an asynchronous edge. Each domain clears both
ends of every command toggle and every crossing event flag while either registered reset is
active, and compares a command toggle with its copy only while neither is active. A reset of one
domain alone therefore can neither create nor replay a command.

In ``test_mode`` both outputs of each ``reset_sync`` follow the reset port directly, so that scan
controls the resets.

The minimum reset length is 16 cycles of ``core_clk`` (8 of ``cfg_clk``), with both clocks
running. This covers the two-flop chains of both domains, their crossing to the other domain and
one more edge there to clear the crossing flops.

Modes are ``func`` and ``shift``. Full scan uses sky130_fd_sc_hd__sdfxtp flops (sdfrtp where a
reset is asynchronous) in 16 chains, stitched by placement, each on one clock. The ``core_clk``
chains are balanced within 10%. The ``cfg_clk`` chain may be shorter, since shift time follows
the longest chain. The five clock gates (MAC array, despreader, canceller, solver, loader) are
sky130_fd_sc_hd__sdlclkp cells behind ``clock_gate``, with ``scan_en`` on the test enable. In
shift mode ``scan_en`` and ``test_mode`` are 1 and both resets are held inactive.

Damped feedback (ECO)
---------------------

The base revision reserves bit DAMP of the ``CTRL`` register (reads 0, writes ignored). The ECO
revision implements it. The bit is copied into the core when a slot's header is accepted, so a
write in mid-slot takes effect from the next slot.

With the copied bit set, every decision used as a product operand in pass 1 is replaced by
x~ = trunc(3x / 4), rounded toward zero (x = 20 gives 15, x = -21 gives -15). This applies at
four points: the loop multiplier, the band update, the previous-symbol term of the group's own
decisions (Lprev), and the window of the other groups' decisions read from ``u_sd``. The decisions
written to ``u_sd`` and sent on ``sym`` are not damped, and pass 2 is unchanged. Every path
through these four points keeps 2.5 ns of setup slack at the slow corner in the base revision,
and the solver's and canceller's placement regions are kept below 60% density so that about 150
cells can be added there.
