Effective channels of a rejected block (runs T28 and N1 to N5)
==============================================================

:doc:`../doc/specification`, section Parameter block, lets the effective channels that a
rejected block has started run to their end without memory access, and starts the next block's
effective channels when they end if that block's joint channels are complete first. Section
Schedule gives such a run the length 144G + 8 cycles, where G is the group count of the block
that started it. Release 1.0 broke both rules whenever the next header arrived during the
rejected block's run. This record covers the mend, the tests that show it, and the new layout of
both revisions.

Cause
-----

The effective-channel engine in ``rtl/mac_array.sv`` took the end of its run (``effch_last``)
and its read range (``effch_channel_read``) from the ``groups`` input, which is the loader's
``hdr_groups``. That register holds the group count of the latest header that the loader took,
also of a header rejected at once (a good header with ``prm_tlast``). A header that arrived
during a rejected block's masked run therefore changed the length of that run:

* If the count was already past the new end, the ten-bit counter ran on and wrapped, so that the
  run ended about 1,024 cycles late and held the next block back.
* A new end that lay ahead gave an early or a late end. An early end let the next block's
  effective channels start before the rejected run's end.
* If the header came just before the new end, the reads stopped one to three cycles before
  ``effch_done``. The MAC array's clock gate then closed on a result still in the product
  pipeline, which was written to ``u_wef`` at address 64 when the next run opened the gate, and
  every tap of the next block landed one address higher.

The reference model had no hold either: it started each block's effective channels from that
block's own joint channels.

Other header readers were read for the same fault. The packer and the canceller copy ``groups``
at their start, the despreader and the matched filter read the shifts, the group count and the
slot identifier only while a complete block holds the loader off (from its header to the end of
field 2's decision feedback), and STATUS takes the slot identifier only from a header that starts
a load. The rejected run also reads ``shift_eff``, but only for writes that are masked. The
loader's, despreader's and decision feedback's clock enables cover their last writes in every
run, as every case's beat-by-beat check shows.

Mend
----

* ``rtl/mac_array.sv``: ``effch_groups`` (two flops, reset to 0) copies ``groups`` at
  ``effch_start``, and the run's end and read range come from it. The last read of a run then
  lies 15 + 16 (G - 1) cycles before its end, and a result leaves the pipeline seven cycles after
  its read, so the pipeline is empty when the gate closes.
* ``model/corvo_jd_model.py``: a rejected block whose run had started (its joint channels
  complete before the word that rejects it) records the end of that run, and the next block's
  effective channels start at the later of its own joint channels' end and that end.
  ``eco/model.patch`` is regenerated against the new model, with the same changes.
* ``model/test_model.py``: ``test_rejected_run`` checks both schedules and a block cut on its
  last joint-channel word, which starts no run.
* ``tests/gen_cases.py``: the malformed case ends with four blocks cut after their joint
  channels, each followed at once by a good one-group block (slot identifiers chosen as the
  interface requires after a rejected block).

=====  ======================================================  ==================================
Part   Rejected block, then                                     Checks
=====  ======================================================  ==================================
1      G = 2, ``prm_tlast`` on word 450; slot 2, G = 1          schedule; the follower's joint
                                                                channels end after the run
2      G = 4, ``prm_tlast`` on word 600; slot 0, G = 1          the follower's run starts when the
                                                                rejected run ends (195 cycles
                                                                later than its own)
3      G = 2, ``prm_tlast`` on word 445; slot 2, G = 1          the follower's decisions
4      G = 2, ``prm_tlast`` on word 445, a good header with     the follower's decisions
       ``prm_tlast``; slot 1, G = 1
=====  ======================================================  ==================================

Run T28: the tests against both RTL versions
--------------------------------------------

The bench of commit 3b07727 (the release RTL) and that of the mended RTL were each run on the new
malformed case (``signoff run signoff/corvo_jd.toml --only bench``), at LANES = 6 and, in a copy
with the parameter changed and the cases generated for it, at LANES = 12. Each part was also run
alone, with the old and the new bench binaries, on a copy of the case that holds only that part
after the good slot of the case.

==============================  ==================================  ===========================
Run                             Release RTL (3b07727)               Mended RTL
==============================  ==================================  ===========================
bench, LANES = 6                FAIL (malformed), 15 of 16 pass     PASS, 16 of 16
bench, LANES = 12               FAIL (malformed)                    PASS, 16 of 16
part 1 alone                    FAIL, beat 176 641 cycles late      PASS
part 2 alone                    FAIL, beat 176 195 cycles early     PASS
part 3 alone                    FAIL, beat 176 data wrong           PASS
part 4 alone                    FAIL, beat 176 data wrong           PASS
==============================  ==================================  ===========================

The first error of the release RTL at LANES = 6::

   ERROR (case malformed, core cycle 24141): case malformed sym beat 176 transferred in cycle 24113, expected cycle 23472

and of parts 2 and 3 alone::

   ERROR (case malformed, core cycle 23650): case malformed sym beat 176 transferred in cycle 23622, expected cycle 23817
   ERROR (case malformed, core cycle 23495): case malformed sym beat 176: expected 110f1010f0f01010 tlast 0, got 11090618edf30c1b tlast 0 (cycle 23467)

Beat 176 is the first beat of the first follower. The other cases are unchanged, and the model's
and the bench's slot cycles stay 35,780.

On the mended RTL, ``signoff run signoff/corvo_jd.toml --only mutants,coverage`` caught 29 of 30
mutants (the survivor is number 9, which ``make prove-mutant`` proves equivalent) and 20 of 20
control mutants, and covered 99.837% of lines (1,225 of 1,227) and 99.463% of branches (556 of
559). ``make ci-eco`` passed lock, design and bench of the ECO revision, whose cases are
unchanged, and ``.ci/run`` passed on a clean clone of commit 2ce0645 in 13 minutes at 3 threads.

Run N1: the base revision laid out again
----------------------------------------

N1 is ``make final NUM_THREADS=12`` from an empty build folder at commit 2ce0645, with the stages
of the release run unchanged. Against R1 (runs/release.rst):

===========================  ======================  ======================
setup WNS / TNS at ss (ns)   R1                      N1
===========================  ======================  ======================
synthesis (cells)            74,978                  74,987
global route                 -1.416 / -78.975        -1.012 / -72.065
routed, extracted            -1.324 / -14.714        -0.882 / -15.561
===========================  ======================  ======================

Global route left an overflow of 142 (R1 120), and detailed routing 4 violations after its
four antenna rounds, with no antenna net left. Hold at ff read +0.050 ns on the routed block.

The first ECO round stopped in its slew repair::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_sd.g_addr_buf\[3\].u_buf/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net18901
   Error: eco.tcl, 200 RSZ-3006

``net18901`` runs 709 um from ``place18901`` (clkbuf_8) to the address driver
``u_sd.g_addr_buf[3].u_buf``, and the input of ``u_sd.g_addr_buf[4].u_buf`` read a slew of
1.00 ns on the routed block. Both rounds held the SRAM pin drivers as well as their pin nets, and
a held load stops the buffering of its net, as the clock gates' enables did in run D11b. In
R1's layout no driver's input net needed a buffer. flow/eco.tcl and flow/eco_round.tcl now hold
only the drivers' pin nets, so that repair can buffer their inputs and no buffer comes between a
driver and its pin.

With that change the first round ran to its end and was rejected, so ``8_eco.odb`` is the routed
database. Its repair read -0.101 ns on the routed block's parasitics (428 cells added, 126
resized). Routed again from the global route's guides, with 29 router violations cleaned and
three antenna rounds (85, 9 and 1 nets), it read::

   eco: figure                            before      after
   eco: ss_100C_1v60 setup WNS            -0.882     -2.759
   eco: ss_100C_1v60 setup TNS           -15.561    -75.919
   eco: ff_n40C_1v95 hold WNS              0.050      0.001
   eco: slew violations                      123        145
   eco: 554 cells changed, 0 router violations
   eco: rejected, the ECO left the block worse than it was routed: ss_100C_1v60 setup WNS, ss_100C_1v60 setup TNS, slew violations, capacitance violations

The worst path, from ``u_canc.g_row[0].operand_lower_q[17]_reg`` to ``u_canc.lower_im_q[21]_reg``,
loses 2.75 ns in two repeaters: ``wire34871`` (buf_4) drives 0.457 pF with a slew of 1.92 ns on
``net34852``, whose two pins lie 229 um apart, and ``place32317`` (buf_6) drives 0.437 pF. The
route of those nets went far outside their pins' box. The round's log gives 63 rerouted nets
with guides over 20 um outside their box (worst 273 um), and in R1 the same round read
-0.364 ns. Why this round's route detours is not yet traced.

The second round then started on the routed database and was stopped by the end of the working
session.

N1's second round and the channel corner
----------------------------------------

Run again on the routed database, the second round stopped after its sizing::

   eco round 2: after the slew repair, 195 cells added, resized or moved
   eco round 2: after sizing for setup, 317 cells added, resized or moved
   Error: eco_round.tcl, 297 eco round 2: 317 cells changed after sizing for setup, more than the limit of 300

Its limit of 300 was set for a round that follows an accepted first round. With the first round
rejected, the second takes that round's share, so its limit is now the first round's, 750
(flow/config.mk).

The routed block also misses the solver loop's reserve. ``make loop-reserve`` on its database
read +1.770 ns into ``u_solver.decision_copy_q[55]_reg`` against 2.5 ns, and the worst path runs
through four ``rebuffer`` cells in a row (``rebuffer38091`` to ``rebuffer38078``), each the only
load of a short net, which add about 0.9 ns and isolate nothing. Rounds 2 and 3 now take out every
``rebuffer`` cell whose input net has no other load and a pin box under 50 um
(``ECO_ROUND_UNCHAIN_UM``) before their slew repair, which took out 19 on N1's routed block.

With both changes, the round's repair read -0.640 ns on its estimate (335 cells changed) and
routed 869 nets again among the kept wires. The detailed route did not settle: 2,774 violations
after the first pass, 1,069 after ten, and single passes of 13 to over 25 minutes on two
threads. 598 of the 1,069 lay in one square of 100 um at the southeast corner of ``u_mf0``
(x 1,300 to 1,400 um, y 500 to 600 um), 304 of them shorts to ``u_mf0``'s obstruction and 221 to
the supply straps. The round was stopped there.

A trial (N1a) ran the same round on the first round's rejected, routed result, whose repair had
already been routed clean: 22 rebuffer cells out, 252 cells changed, -0.080 ns on the estimate,
598 nets routed again. Its detailed route went the same way (1,153 violations after eleven
passes).

The global route of the block shows the cause. Its overflow lies at the same corner, and that of
the rounds' changed nets along ``u_mf0``'s east edge:

==========================  =====================================
congestion report           overflowed cells by 100 um square
==========================  =====================================
N1 global route             (1300, 400) 46, (1300, 500) 32
N1a round 2                 (1300, 500) 178, (1300, 600) 148,
                            (1300, 400) 100, (1300, 700) 66
==========================  =====================================

The placement put the canceller into the channel between ``u_sd`` and ``u_mf0`` and into the
channel east of them, whose mouths meet at that corner. Neither channel had a soft placement
blockage, since neither lies inside a facing pair. flow/macro_place.py now puts one over each
(doc/floorplan.rst, section Zones and macros), and the base is laid out again from its floorplan as run N2.

Run N2: the base laid out again from the floorplan
--------------------------------------------------

N2 is ``make final`` at commit 69c025a in a build folder of its own, from synthesis (74,987 cells,
as in N1) with 8 threads up to the tree and 12 from global route. Against N1:

=============================  ==================  ==================
stage                          N1                  N2
=============================  ==================  ==================
placement, setup WNS / TNS     -1.117 / -80.9      -0.707 / -22.77
placement, loop slack          1.799               2.577
tree, loop slack               2.400               2.562
global route, setup WNS / TNS  -1.012 / -72.07     -0.614 / -19.63
global route, overflow         142                 62
global route, hold at ff       +0.048              +0.052
=============================  ==================  ==================

The congestion report of N2's global route lists two overflowed cells, both near (800, 400), where
N1's listed 78 within 200 um of the corner of ``u_mf0``. The first detailed route converged to no
violation in ten passes (N1 left 3 after 21). Its antenna rounds found 131, 5, 1 and 1 nets, and the
stage stopped on the last::

   Net: net35866
     Pin:   u_sd.u_macro/csb0 (sky130_sram_2kbyte_1rw1r_32x512_8)
       Layer: met3
         Partial area ratio: 14567.07
         Required ratio: 11319.92 (Side area) (VIOLATED)
   Error: detail_route.tcl, 52 detail route: 1 nets over the antenna ratio after 4 rounds

``net35866`` runs 540 um from the buf_12 ``wire35885`` at (837, 436) to ``csb0`` on ``u_sd``'s
east edge, and the rounds had put 44 diodes beside the pin, 11 in each of the last two, without
bringing it under the ratio. The stage now puts a buffer (``ANTENNA_BUFFER_CELL``, buf_4) outside
the halo beside each macro pin that the rounds leave over the ratio, routes the two nets again and
runs the rounds once more (flow/antenna_buffers.tcl). Run on the database that the stage had
kept, that left no antenna net: the buffer moved 11.8 um in legalization, and the detailed route
of its two nets ended with no violation after two passes. The stage was then run again from the
global route at commit 0105c6e, with 11 threads.

The stage ran as before through its four antenna rounds (131, 5, 1 and 1 nets), then::

   antenna buffers: u_sd.u_macro/csb0 on net35866 gets antenna_buffer_139222 at (1392.92, 381.67)
   antenna buffers: 1 macro pins buffered
   [INFO ANT-0002] Found 0 net violations.

and wrote the routed database with no router violation. Extracted, it read at the start of the
first repair round::

   eco: before the repair, ss_100C_1v60 setup WNS -0.083
   eco: before the repair, ss_100C_1v60 setup TNS -0.146
   eco: before the repair, ff_n40C_1v95 hold WNS 0.035
   eco: before the repair, slew violations 58
   eco: before the repair, antenna nets 0

against N1's -0.882 ns, -15.561 ns, +0.050 ns and 123 slew violations. That round stopped at once
(``can't read "::env(ECO_UNCHAIN_UM)"``), because the make that ran it had read the Makefile
before commit 4478766 exported the setting. N2's stages were then moved into the default build
folder.

The repair rounds and the final stage ran as ``make final NUM_THREADS=12`` at commit 41fc981,
whose stamps differ from 4478766's in no input, from the routed database. Each round was judged
on its own extraction against the one before it (ss_100C_1v60 setup, ff_n40C_1v95 hold, in ns):

=======================  =========  =========  =========  =========
figure                   routed     round 1    round 2    round 3
=======================  =========  =========  =========  =========
setup WNS / TNS at ss    -0.083 /   +0.099 /   +0.106 /   +0.108 /
                         -0.146     0.000      0.000      0.000
hold at ss               +0.238     +0.221     +0.224     +0.224
hold at ff               +0.035     +0.041     +0.046     +0.046
slew violations          58         51         0          0
antenna nets             0          0          0          0
cells changed            n/a        183        89         31
verdict                  n/a        accepted   accepted   accepted
time (min)               n/a        69         30         31
=======================  =========  =========  =========  =========

Round 1 took 29 single-load rebuffer cells out (flow/eco_unchain.tcl), clocked 10 registers
earlier and 55 later in six skew passes (setup -0.150 ns after the first, -0.013 ns after the
third, +0.002 ns after the fifth), left the resizer no setup violation, and added 8 cells for
hold. It routed 347 nets again globally and every net again in detail, which ended with no
violation and one net over the antenna ratio; the antenna rounds of flow/eco_clean.tcl cleared
it. Rounds 2 and
3 repeated the clock net ``clknet_solver_0`` (0.707 ns and 0.704 ns of slew before) and
repaired the 51 slew violations. No register clock pin was over the round's limit of 0.217 ns
at ss after any round (worst 0.194 ns after round 3).

The final stage read round 3's database unchanged: setup +0.108 ns at ss (from
``u_canc.digits_q[36]_reg`` to ``u_canc.upper_im_q[43]_reg``), hold +0.224 ns at ss and
+0.046 ns at ff. ``make loop-reserve`` on round 1's database read +2.894 ns from and into the
decision registers, band update +3.138 ns, window +7.505 ns and previous-symbol operand
+6.117 ns.

Run N3: the first sign-off of N2
--------------------------------

N3 is ``make signoff SIGNOFF_FLAGS=--record NUM_THREADS=8`` at commit 41fc981 on N2's final
database, with ``make views NUM_THREADS=4`` beside it. The base's own checks passed (16 chains
shift, 15 of 460 flops on ``core_clk`` and 41 on ``cfg_clk``; loop reserve +2.908 ns), and the
whole sign-off ended in::

   FAIL  clocks       15 of 16 items passed, 504 s
   SIGNOFF FAIL corvo_jd (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

on one item::

   port_skew/func/ss_100C_1v60/core_clk: 0.7727 ns (at most 0.5), u_solver.g_band[1].term_q[9]_reg/CLK at 3.89, mean 3.117; 2 of 394 port registers over

The two registers over are ``u_solver.g_band[1].term_q[9]_reg`` and ``term_q[101]_reg``, the
first flops of scan chains 10 and 11, which ``scan_in[10]`` and ``scan_in[11]`` make port
registers. Both hang on ``clknet_solver_0_1_5``, below the trunk ``clknet_solver_0``, which rounds
2 and 3 each repeated with a clkbuf_16 (0.707 ns and 0.704 ns of slew before). After the solver's clock gate the
branch reaches them through five clkbuf_16, two of them the rounds' repeaters, where the
solver's other branch takes a clkbuf_4 and three clkbuf_16. At tt they read 0.423 ns and at ff 0.275 ns from the mean, within the bar. The
other port registers lay within 0.394 ns of the mean (``u_pack.sym_tdata`` early). The rounds'
check judges slack, slew and antenna figures, and none of them moves with a port register's
clock arrival.

The ECO half stopped in its netlist change, before it wrote a database::

   damp_netlist.EcoError: u_loader.hdr_groups[1]_reg is not loaded through a multiplexer

In N2's synthesis (the mended RTL) the select of that header bit is merged into an o21ai_0 and a
nand2 that both read the header load enable, while ``hdr_groups[0]`` and ``hdr_slot_id[0]`` keep
their mux2. eco/damp_netlist.py now takes the enable from the multiplexers and requires a bit
without one to read it within two gates of its D pin (commit 8b450aa).

The port-register stage
-----------------------

flow/eco_ports.tcl runs after round 3 as a stage of its own (``make ports``, 8_ports.odb), judged
by the rounds' check. It takes the registers on port paths as the clocks check names them (the
registers behind the data inputs and those that start the paths to the outputs, 427 on N2), the
mean arrival of each clock over its flip-flops, and moves each register more than
``ECO_PORTS_SKEW_NS`` (0.45 ns on the flow's derated arrivals, against the bar of 0.5 ns) from
its mean onto the clock net of its own gated branch whose nearest pin within 60 um arrives nearest
the mean, with the skew step's bounds on clock pin slew (0.2 ns) and D slack (0.3 ns). A register
that finds no such net stops the stage. Hold is then repaired with the tree held, and the changed
nets are routed again among the kept wires. With a bound of 0.3 ns, a dry run on round 3's
database wanted to move 95 registers and found no net for 81 of them, so the bound sits just
inside the bar. On N2 (commit 8b450aa)::

   eco ports: 427 registers on port paths, 347 behind the inputs
   eco ports: core_clk mean arrival 3.273 ns over 6900 registers
   eco ports: u_solver.g_band\[1\].term_q\[9\]_reg moved from clknet_solver_0_1_5 to clknet_solver_0_3, arrival 4.084 to 3.527 ns, stub 36 um, D slack 5.509 to 5.017 ns, clock slew 0.159 ns
   eco ports: u_solver.g_band\[1\].term_q\[101\]_reg moved from clknet_solver_0_1_5 to clknet_solver_0_3, arrival 4.079 to 3.532 ns, stub 13 um, D slack 5.187 to 4.705 ns, clock slew 0.164 ns
   eco ports: 0 cells added, resized or moved by the hold repair
   eco: accepted, no figure worse than before the ECO

The detailed route of the two clock nets ended with no violation and no antenna net. The final
stage read setup +0.108 ns at ss, hold +0.224 ns at ss and +0.024 ns at ff; the hold figure
fell from +0.046 ns because ``term_q[101]_reg`` now launches 0.55 ns earlier into
``term_q[4]_reg``, and stays above the hold repair's margin of 0.02 ns.

Run N4: the base's sign-off on N2
---------------------------------

N4 is ``make signoff-base SIGNOFF_FLAGS=--record NUM_THREADS=8`` at commit 8b450aa on N2's final
database, with ``make views NUM_THREADS=4`` at the same commit. The own checks passed (scan shift
of all 16 chains, 40 items; four-state reset check; clock report; utilization 46.0% over the L;
SRAM read registers; loop reserve +2.908 ns from and into the decision registers, band update
+3.116 ns, window +7.504 ns, previous-symbol operand +6.115 ns), and the whole sign-off ended
in::

   PASS  clocks       16 of 16 items passed, 559 s
   PASS  drc          3 of 3 items passed, 2067 s
   SIGNOFF PASS corvo_jd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=============================  ==================  ==================
figure                         N3                  N4
=============================  ==================  ==================
setup WNS at ss                +0.108 ns           +0.108 ns
hold at ff / ss                +0.046 / +0.224 ns  +0.024 / +0.224 ns
port registers from the mean   0.773 ns            0.394 ns
power, estimate                163.9 mW            163.9 mW
static IR drop, VGND           0.130%              0.130%
clocks check                   15 of 16            16 of 16
verdict                        FAIL                PASS
=============================  ==================  ==================

The view check read setup 0.108 ns and hold 0.224 ns in function mode at ss, 3.695 ns and
0.092 ns at tt, 4.949 ns and 0.024 ns at ff, and 17.415 ns of setup in shift mode at ss.
``make clock-report`` put the port registers within 0.224 ns of their mean at ss in both N3 and
N4, since it estimates parasitics from placement, so it missed what sign-off's extraction read in
N3. N4 recorded its figures in runs/signoff.csv. The run is of a build folder whose stages ran
over several makes (N2), not of a clean checkout, and the ECO revision is not in it.

Run N5: the ECO layout stage on N2
----------------------------------

N5 is ``make eco-layout NUM_THREADS=6`` at commit 8b450aa with ``ECO_BASE`` set to a copy of N2's
final database before the port-register stage and ``ECO_DIR`` in a folder of its own (the two
moved clock pins lie far from the ECO's cells). The netlist change now passed the header enable
(``u_loader.hdr_groups[1]_reg reads the header load enable through sky130_fd_sc_hd__o21ai_0
_132616_``), and the stage stopped at the limit after legalization::

   eco_damp: after the netlist change, 252 added, 0 resized, 0 moved, 107 rewired, 0 removed cells
   eco_damp: after the slew repair, 291 added, 4 resized, 0 moved, 110 rewired, 0 removed cells
   eco_damp: loop sizing after legalization: worst loop slack -0.150 to 0.339 ns, 16 base cells free
   eco_damp: after legalization, 291 added, 6 resized, 6 moved, 110 rewired, 0 removed cells
   damp_netlist.EcoError: legalization leaves 303 cells changed, more than the limit of 300

Against release 1.0's R2E (283 added, 8 resized, 6 moved), the slew repair inserted 39 buffers
in 35 nets. The operand enable sits beside the canceller's tag and phase registers, which N2
placed at about (592, 1049) um, some 900 um west of the canceller's damped parts, where the
stage's placement expects about 400 um (eco/damp_netlist.py), and its output net read 18.1 ns of slew on the estimate before repair.
A second run of the stage to legalization, with eco/damp_stage.py naming the base cells that it
counts, gave::

   eco_damp: after legalization, base cells: _090474_ a22oi_1 to a22oi_2, _090474_ moved, _090475_ xnor2_1 to xnor2_2, _090475_ moved, place27216 buf_2 to buf_4, place27216 moved, input35088 buf_2 to buf_4, input35088 moved, input35089 buf_2 to buf_4, input35089 moved, input35084 buf_2 to buf_4, input35084 moved

Every resized base cell is also moved, so each counts twice. The slew repair sized up the input
buffers of ``cfg_awaddr[10:8]``, which the decode of the new register bit loads at the east edge,
and ``place27216`` beside the canceller's damped parts; the loop sizing sized two gates of the
solver's band 1. Three more runs of the stage to legalization, each on the same copy of N2's database:

* keeping a resized base cell in place where it overlaps nothing there kept none, since each
  had grown into its neighbour (not committed);
* leaving only the new cells free for the slew repair stopped it at once with RSZ-3006, since a
  held load stops the buffering of its net (not committed);
* holding the base drivers of the changed nets, with their loads free, let the repair buffer
  those nets instead (commit 2a867d3)::

     eco_damp: after the hold repair, 295 added, 0 resized, 0 moved, 112 rewired, 0 removed cells
     eco_damp: loop sizing after legalization: worst loop slack -0.150 to 0.339 ns, 16 base cells free
     eco_damp: after legalization, 295 added, 2 resized, 2 moved, 112 rewired, 0 removed cells
     eco_damp: after legalization, base cells: _090474_ a22oi_1 to a22oi_2, _090474_ moved, _090475_ xnor2_1 to xnor2_2, _090475_ moved

That leaves 299 cells changed at legalization, one under the limit, before the routed layout's
sizing round, whose base-cell step takes only what the limit leaves. The setup estimate after
legalization was -0.392 ns, as before. Run N6 is ``make eco-layout NUM_THREADS=6`` at commit 2a867d3 on N2's final database, after the
port-register stage. It passed legalization with the same 299 cells and stopped in the repair on
the global route::

   eco_damp: 4 new drivers over the limits on the global route sized up: eco_damp_lower_im_136 a21boi_0 to a21boi_4, eco_damp_lower_im_152 nor2_1 to nor2_8, eco_damp_upper_re_175 a21boi_0 to a21boi_4, eco_damp_upper_re_183 xor2_1 to xor2_4
   eco_damp: 2 drivers of the base over the limits on the global route split off their new loads: _086021_ (5 new loads), _132263_ (4 new loads)
   eco_damp: after the slew repair on the global route, 297 added, 2 resized, 2 moved, 112 rewired, 0 removed cells
   damp_netlist.EcoError: the repair on the global route takes 301 cells, more than the limit of 300

The two base gates that the loop sizing resizes after legalization (``_090474_`` and
``_090475_`` in the solver's band 1) count four cells between them, since both move. A run of
the stage to the global route on the same database with ``ECO_LOOP_BASE_CELLS=0`` resized none::

   eco_damp: loop sizing after legalization: worst loop slack -0.150 to 0.285 ns, 12 base cells free
   eco_damp: after the repair on the global route, 297 added, 0 resized, 0 moved, 112 rewired, 0 removed cells

The 12 cells left free are the base's drivers of the damped parts' inputs, which the sizing did
not change. eco/eco.mk takes that setting (commit fb5499e), and run N7 is ``make eco-layout
NUM_THREADS=6`` at that commit on N2's final database. It passed the global route with the same
297 cells (``after the repair on the global route, 297 added, 0 resized, 0 moved``), its detailed
route ended with no violation, and its first antenna round added 53 diodes for 14 nets. The stop
of the session ended it in the detailed route after that round, so its count after routing, the
sizing round on its extraction, its views, own checks and sign-off have not run, and no ECO
layout, view, own check or sign-off of N2 exists yet.

Run N8: both halves on N2, the ECO revision short of setup
-----------------------------------------------------------

N8 is ``make signoff SIGNOFF_FLAGS=--record NUM_THREADS=8`` at commit d1067bb on N2's final
database. The base half ran its own checks and sign-off again and ended as N4 did, with the same
figures::

   SIGNOFF PASS corvo_jd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ECO half built the ECO revision on N2 for the first time (N8E). Its layout stage repeated N7
line for line up to the routed layout (297 cells added, 0 router violations, 53 diodes for 14
nets). The sizing round on that layout's extraction then read::

   9_post_before: ss_100C_1v60 setup WNS -0.386 ns, TNS -1.478 ns
   9_post_sizing: ss_100C_1v60 setup WNS -0.103 ns, TNS -0.266 ns
   9_post_placed: ss_100C_1v60 setup WNS -0.077 ns, TNS -0.164 ns
   eco_post: after the round's legalization, base cells: place17613 buf_2 to buf_4, place16640 buf_4 to buf_6
   9_post_base: ss_100C_1v60 setup WNS 0.060 ns, TNS 0.000 ns
   eco_post: 299 cells added, resized or moved, limit 300
   9_final: ss_100C_1v60 setup WNS -0.107 ns, TNS -0.351 ns

The ECO revision's own checks passed, the loop at +0.357 ns (loop multiplier, from
``u_solver.decision_q[3]_reg``), and its sign-off ended::

   fail slew/func/ss_100C_1v60: 8 pins over; worst eco_damp_upper_im_212/B 1.057 ns (at most 0.75), eco_damp_upper_im_211/X 1.057 ns (at most 0.75)
   fail setup/func/ss_100C_1v60: -0.10657 ns (at least 0), u_canc.column_tag_q[14]_reg/Q to u_canc.g_row[7].operand_lower_q[14]_reg/D; 7 of 14318 endpoints miss, by 0.3506 ns in all
   SIGNOFF FAIL corvo_jd_eco (not signed off): 28 passed; failed: slack, electrical; not applicable: rebuilt, levels, faults, record

The seven endpoints are operand registers of the canceller's rows 4, 6 and 7, on paths from the
column tags through the damped parts. Two causes were found by reading the round's reports
against the routed layout's:

* The round estimates the nets of every cell that it resizes from placement, also where the cell
  keeps its place. On the worst path that estimate put the arrival 0.164 ns earlier than the
  extraction after routing (``eco_damp_lower_im_133`` and its input from ``_086038_``), so the
  base-cell step stopped at +0.060 ns with a cell of the limit unused.
* ``eco_damp_upper_im_211`` (xor2_1) found no room for xor2_2 within ``ECO_POST_REACH_UM`` = 20
  um. It was the one new driver that the round left over its slew target of 0.7 ns, and its
  output and load are the worst of the 8 pins that sign-off found over 0.75 ns.

A second round of the same script on N8E's final layout, with its extraction, sized the new cells
to +0.033 ns on the extraction but, after placement and the same estimate, ended at -0.095 ns
after routing: the cells that it had stepped up found no room and went back to their size, while
their nets kept the optimistic estimate. Trials of one round on N8E's routed layout with the
estimate kept to the cells that move (not committed until 27c3a16):

===============================  ===================  ===================
Figure at ss_100C_1v60           reach 20 um          reach 40 um
===============================  ===================  ===================
after sizing, on the extraction  -0.103 ns            -0.103 ns
after placement, estimated       -0.235 ns            -0.161 ns
base cells resized               3                    1
after the base step, estimated   -0.003 ns            +0.049 ns
after routing, extracted         -0.082 ns            -0.040 ns
cells changed                    300                  298
new drivers left over 0.7 ns     3                    0
===============================  ===================  ===================

The estimate now errs by 0.08 to 0.09 ns where it erred by 0.16 ns, and at 40 um every new
driver found room. Commit 27c3a16 takes both and runs the sizing as ECO_POST_ROUNDS = 2 rounds,
each a stage with its own stamp on the extraction of the one before (eco/eco.mk). The layout
stage's stamp now lists only the layout's own scripts and settings. Its content changed only by
the removal of damp_post.py, the final stage's scripts and the sizing settings, so N8's routed
layout (9_eco_route.odb and its extraction) was kept for the next run, its date set after the
new stamp. A trial second round on the 40 um layout stopped when the setup sizing took a buffer
to a clkbuf, whose family the placement step has no sizes for. Commit 60c7d6f holds clock, delay,
probe and low-power cells off that sizing.

Run N9: the ECO revision's sizing rounds again
----------------------------------------------

N9 is ``make signoff-eco SIGNOFF_FLAGS=--record NUM_THREADS=8`` at commit a767e17. The layout
stage was not run again: its stamp changed only by the removal of the sizing round's scripts and
settings, and eco/damp_eco.py, eco/damp_stage.py and eco/damp_netlist.py are those of N8, so N8's
routed layout stood. The two sizing rounds then read, at ss_100C_1v60:

==========================================  ==============  ==============
Step                                        Round 1         Round 2
==========================================  ==============  ==============
routed layout, extracted                    -0.386 ns       -0.084 ns
new cells sized, on the extraction          -0.103 ns       -0.084 ns
resized cells placed, their nets estimated  -0.161 ns       -0.084 ns
base cells resized                          1               1 (moved)
after the base step, estimated              +0.096 ns       +0.079 ns
cells changed after the round               298             300
==========================================  ==============  ==============

Round 1 resized ``place17613`` (buf_2 to buf_4) in place, and round 2 ``place34083`` (buf_4 to
buf_6, shifted west by its growth, so it counts twice). The new step for base drivers over the
slew target stepped down ``eco_damp_lower_im_137`` (to xor2_1) and ``eco_damp_lower_re_104`` (to
o2111ai_2) in round 1 and ``eco_damp_lower_im_157`` (to nand4_2) in round 2. ``_091279_`` stayed
over the round's target of 0.7 ns and under the limit of 0.75 ns. Both rounds routed with no
router violation and no antenna net left. Round 1's estimate again erred, by 0.180 ns: the worst
routed path ran through ``_086038_``, whose net the placement estimated once a new load of it had
moved. Round 2 moved no cell on the worst paths, and its estimate of +0.079 ns came out at
+0.094 ns in the final extraction::

   9_final: ss_100C_1v60 setup WNS 0.094 ns, TNS 0.000 ns
   9_final: ss_100C_1v60 hold WNS 0.225 ns, TNS 0.000 ns
   9_final: ff_n40C_1v95 hold WNS 0.024 ns, TNS 0.000 ns
   view-check: func at ss_100C_1v60, 2 clocks, setup 0.094 ns, hold 0.225 ns

The rounds took 25 and 13 minutes on 6 threads, with a minute of extraction between them, and
the final extraction, timing and GDS 4 minutes.

The ECO revision's own checks passed with the loop held to zero: loop multiplier +0.357 ns (from
``u_solver.decision_q[3]_reg``), band update +2.298 ns, window from ``u_sd`` +7.463 ns and
previous-symbol operand +2.987 ns, the 16 chains shifted (460 or 461 flops on ``core_clk``, 42
on ``cfg_clk``), and utilization over the L is 46.0%. Its sign-off (N9E) ended::

   setup/func/ss_100C_1v60 | 0.093737 ns (at least 0), u_canc.column_tag_q[15]_reg/Q to u_canc.g_row[7].operand_upper_q[11]_reg/D
   hold/func/ff_n40C_1v95 | 0.023524 ns (at least 0), u_solver.g_band[1].term_q[101]_reg/Q to u_solver.g_band[1].term_q[4]_reg/SCD
   goals eco_cells_changed | 300 (at most 300)
   figures: ... cells_added=297 cells_removed=0 cells_resized=2 cells_moved=1 nets_rerouted=887 ... power_mw=164.07
   SIGNOFF PASS corvo_jd_eco: 30 passed; not applicable: rebuilt, levels, faults, record

No pin is over the slew or capacitance limits (electrical, 19 of 19 items), the frozen check
finds no change of ports, pins, pin order, outline or clock tree beyond the three listed sinks,
port registers lie at most 0.396 ns from their clock's mean, DRC (2,149 s) finds no violation and
LVS passes with the SRAMs as black boxes, and the static drop is 0.115% on VPWR and 0.132% on
VGND (estimates). The views took 5 minutes, and the own checks and sign-off 42 minutes at 8
threads. With N4 (repeated in N8) for the base, both revisions of the mended RTL now end in
``SIGNOFF PASS``, but over stages that ran in one build folder over several makes, so the
clean-checkout ``make signoff`` that signs the design off is still open. The change takes the
whole limit of 300 cells.
