Release run: make signoff on a clean checkout (runs R1 to R3, release 1.0)
==========================================================================

Release 1.0 asks for one ``make signoff`` from a clean checkout that rebuilds both revisions to
GDS, runs the own checks and the whole sign-off run of each. This record covers that run. It
was made in one folder, a clean clone, over five sittings, because it is longer than a working
session: R1 at commit 049f0d1 rebuilt and signed off the base revision, R1E built the ECO
revision's first layout on it, R2 at commit 0d9e729 built the ECO layout again with the mended
sizing round, and R3 at commit f1b4ac6 ran the ECO revision's views, both revisions' own checks
and both whole sign-off runs. Both end in ``SIGNOFF PASS``. Release 1.0 is commit f1b4ac6 with
R3's figures (README). Timing, power and IR figures rest on the SRAMs' typical-only views, so
they are estimates.

How it ran
----------

A clone of commit 049f0d1 in a folder of its own, run with an empty HOME and only PATH,
PDK_ROOT, PDK, FLOW_HOME and PYTHON_EXE set, as
``make signoff SIGNOFF_FLAGS=--record NUM_THREADS=8`` (the ECO layout stage pins itself to 6
threads). The run took five sittings:

1. 2026-12-25 21:54 to about 00:05: synthesis to the routed database (8_route.odb written at
   00:00), then the start of the first ECO round. The end of the working session stopped it.
2. 2026-12-26 00:19: the same command in the same checkout. The stamps hash each stage's inputs,
   so the stages up to 8_route.odb were not run again. The first ECO round ran from its start.
   The rounds and the final stage wrote 9_final.gds at 03:11.
3. 03:11: the sequential make was stopped at that point, after the base's GDS was written. Its
   two halves were then started side by side in the same checkout, as
   ``make -k -j2 signoff-base signoff-eco SIGNOFF_FLAGS=--record NUM_THREADS=8``, so that the ECO
   layout could run while the base was signed off.
4. 04:51 (R2): the checkout was brought to commit 0d9e729 with ``git pull --ff-only`` and
   ``make signoff SIGNOFF_FLAGS=--record NUM_THREADS=8`` run again. Of the stamps only that of
   the ECO layout changed, so the base was not rebuilt. The end of the working session stopped
   it in the ECO revision's views.
5. 2026-12-26 06:16 to 07:05 (R3): ``runs/signoff.csv``, which R2's ``--record`` had written,
   was put back to the committed file (R2's copy kept aside), the checkout was brought to commit
   f1b4ac6, which changes only records after 0d9e729, and the same command run again. It
   printed no "inputs changed" line and ran no stage up to either revision's GDS. It wrote the
   ECO revision's views, ran both revisions' own checks and both whole sign-off runs, and ended
   with exit code 0.

The base rebuild against the chain
----------------------------------

The routed database and the first round repeat the chain's figures. The second round does not:

===========================  ======================  ======================
setup WNS / TNS at ss (ns)   chain (run)             R1
===========================  ======================  ======================
global route                 -1.416 / -78.975 (G11b) -1.416 / -78.975
routed, extracted            -1.324 / -14.714 (W6)   -1.324 / -14.714
ECO round 1                  -0.364 / -1.037 (E17)   -0.364 / -1.037
ECO round 2                  -0.089 / -0.175 (E20)   -0.113 / -0.113
ECO round 3                  +0.027 / 0 (E22)        +0.005 / 0
===========================  ======================  ======================

Round 2 changed 59 cells in E20 and 107 in R1. It repeated the same two clock nets, but its slew
repair changed 84 cells where the round-2 log in the chain's build (the one that ends at E20's
59 cells) has 36, and its route left 164 violations for the clean step where that log has 101. Round 3 then repeated the same long net and delayed the capture clock
of the same canceller register, and met setup with 5 ps. runs/closure_round3.rst, section "Run
E22", says that rounds 1 and 2 keep their behaviour under the later scripts, and brought their
stamps up to date without running them. R1 shows that this holds for round 1 and not for round
2. E20 also ran from a folder of its own, with its diodes renamed by a script before its clean
step (runs/closure_round2.rst). The effect is that W10's database cannot be rebuilt from the
committed files, and R1's can.

The cause, traced after R3 from the two builds' files and logs: round 2 starts from the same
input in both. R1's ``8_eco.odb`` is E17's byte for byte (md5 a18a8edf...), and the round's
SPEF at ss differs from the chain's only in its ``*DATE`` line. The repair is the same too: 2
repeaters, then 28 cells resized and 6 buffers inserted by the slew repair (the ``RSZ-0039`` and
``RSZ-0038`` lines are equal), and 23 cells more by the setup sizing. The difference is in the
count. R1's count holds 48 cells more at every step: 84 against 36 after the slew repair and
107 against 59 at the end. Those are the 48 antenna diodes that the round renames. The step
"close the gaps in the antenna diodes' numbers" came into flow/eco_round2.tcl at commit
dfcbcbd, after E20's mend of the crash in its clean step. It runs after the round records the
block's cells, so each renamed diode reads as a new cell. The round then legalizes 107 cells
(790.1 um of displacement against 759.1 um) and routes 290 nets again against 258. In E20 the
renaming was done by a script on the routed database after the round, so neither step saw the
diodes. The other routes of R1's round 2 then lead to its -0.113 ns against E20's -0.089 ns.
The script is kept as it is, since R1's release database is built by it. A round that records
the cells after the renaming would route only what it repairs.

R1: the base revision signed off
--------------------------------

``signoff run signoff/corvo_jd.toml -j 8 --record`` in the release checkout ended in
``SIGNOFF PASS corvo_jd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults,
record``. Lock reads "there is no ../shared/lock, so nothing was compared", because the clone
sits in a folder without the lock beside it. ``signoff lock`` passes in the working checkout. A
second run, ``signoff run signoff/corvo_jd.toml -j 6 --release --out build/signoff/full_release``,
judged the same build with the release bars and ended in ``SIGNOFF PASS corvo_jd: 29 passed``,
with record compared against the figures that the first run wrote::

   figures: bench_lanes=6 bench_slot_cycles=35780 synth_cells=74978 die_area_um2=8.6452e+06
   core_area_um2=8.5803e+06 cell_area_um2=8.7677e+05 wire_length_um=4.1028e+06 power_mw=164.3
   period_ns=13.333 setup_slack_ns=0.005464 hold_slack_ns=0.035136 timed_endpoints=29267
   exceptions=10 excepted_endpoints=20 max_delays_ns=79.999 slot_cycles_over_line=-2220
   SIGNOFF PASS corvo_jd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Hold is +0.035 ns at ff_n40C_1v95 and +0.205 ns at ss_100C_1v60. Static drop is 0.167% on VGND
(3.01 mV), and power is 164.3 mW at tt, 108.2 mW of it in the SRAMs. DRC took 2,109 s and found
no violation, and lvs passed, with the SRAMs as black boxes. The own checks before it all
passed:

* scan shift: 16 chains, 459 to 460 flops on core_clk and 41 on cfg_clk (0.2% balance);
* utilization over the L: 45.9%;
* clock report: core_clk mean insertion 3.268 ns at ss and 1.334 ns at ff; cfg_clk's mean
  0.049 ns (ss) and 0.156 ns (ff) before core_clk's;
* SRAM read registers and the four-state reset check: pass;
* solver loop reserve: +2.922 ns from and into the decision registers, band update +3.103 ns,
  window from u_sd +9.865 ns, previous-symbol operand +3.991 ns.

``make views`` in the same checkout (8 minutes at 3 threads) wrote the base's views from R1's
final database. Its view check read, in function mode, setup 0.005 ns and hold 0.208 ns at
ss_100C_1v60, 3.903 ns and 0.092 ns at tt_025C_1v80, 4.999 ns and 0.036 ns at ff_n40C_1v95,
and 17.857 ns of setup in shift mode at ss. Between the clocks, at ff, core_clk to cfg_clk has
0.182 ns of hold and cfg_clk to core_clk 0.288 ns, as in V4.

R1E: the ECO revision on R1's base
----------------------------------

The ECO half ran its layout stage on R1's final database, and stopped there::

   sha256sum: build/eco/flow/9_final.gds: No such file or directory
   make: *** [eco/eco.mk:114: build/eco/flow/stamps/views.hash] Error 1
   make: Target 'signoff-eco' not remade because of errors.

The stamp of the ECO views names the ECO layout's GDS without depending on it. With two jobs,
make hashed it before the layout was built. A sequential ``make signoff`` from a clean checkout
would have met the same error: signoff-eco lists eco-views, whose stamp is made before the GDS
that it hashes. DF20 did not meet it, since its layout had been built by ``make eco-layout``
first. The ECO revision's views, own checks and sign-off did not run in R1E.

The layout stage itself ran to its end. It changed the same 296 cells as DF20 (283 added, 7
resized, 6 moved), and routed with 0 violations and 0 antenna nets. Its own final extraction
reads::

   9_final: ss_100C_1v60 setup WNS -0.007 ns, TNS -0.007 ns
   9_final: ss_100C_1v60 hold WNS 0.197 ns, TNS 0.000 ns
   9_final: ff_n40C_1v95 hold WNS 0.032 ns, TNS 0.000 ns

The failing endpoint is ``u_canc.next_re_q[21]_reg``, from ``u_canc.digits_q[1]_reg``, a
canceller path of the base that no new cell reaches (the sizing round read -0.009 ns on it).
On R1's base the same path has +0.005 ns. With the change its launch clock arrives 8 ps later
(3.713 ns against 3.705 ns at ss) and its data 6 ps later. The new flop ``u_canc.damp_pass_q``
hangs on another leaf (``clknet_canc_1_0_1_1``) than the launching register
(``clknet_canc_0_1_1_2``). The sizing round holds every base cell, so it could not act on the
path. On W10's base the change left +0.017 ns (DF20), since that base had 22 ps more on it.

What changed after R1E
----------------------

* eco/eco.mk: the stamp of the ECO views depends on the ECO layout's GDS, and the stamp of the
  ECO layout on the base's GDS.
* Makefile: ``make signoff`` runs ``signoff-base`` and ``signoff-eco`` side by side
  (``make -k -j2``), as the third sitting did. Once the base's GDS is written, the base's own
  checks and sign-off run while the ECO revision's layout is built.
* eco/damp_post.py: a step after the new cells are placed sizes base cells on the worst setup
  path with the cells that the limit leaves, up to a margin of 0.02 ns
  (``ECO_POST_BASE_MARGIN_NS``). Each takes its next size in place, where fill or free sites
  give it room (counted once), or shifted west by its growth (counted twice). A size that takes
  hold below 0.025 ns (``ECO_POST_BASE_HOLD_NS``) at any corner is put back. At most 8 cells of
  the path are tried, the slowest stages first (``ECO_POST_BASE_TRIES``).
* .gitignore: the congestion reports that the global router writes into the working folder,
  named after a pointer (``_905ec9fa74550000_p_Net`` in the release checkout), are ignored.

Trial P21: the base sizing on R1E's routed layout
-------------------------------------------------

P21 ran eco/damp_post.py as commit 0d9e729 has it (6 threads), on R1E's routed layout and its
own extraction (``ECO_POST_INPUT``), into a folder of its own, followed by the final extraction
at the three corners and flow/final_timing.tcl. Its new cells were sized as in R1E (the same
four drivers for slew), and the new step then read::

   eco_post: base sizing: worst setup -0.009 ns at ss_100C_1v60, margin 0.02 ns, 4 cells left under the limit
   eco_post: base sizing 1: _097073_ xor2_2 +0.002, _097136_ a21o_2 -0.026, wire38279 buf_8 -0.000,
      _097065_ o21a_2 -0.003, place32732 buf_6 +0.033, _097069_ xnor2_4 -0.217 shifted,
      place7423 buf_8 -0.014, place13796 buf_4 -0.010 shifted
   eco_post: base sizing 1: place32732 buf_4 to buf_6 in place, worst setup 0.033 ns, 3 cells left under the limit

``place32732`` is the buffer that fans ``u_canc.digits_q[1]`` out to the operand gates. The
round then routed 18 nets with 0 violations and 1 antenna diode, and counted 297 cells (283
added, 8 resized, 6 moved). The final extraction reads::

   9_final: ss_100C_1v60 setup WNS 0.043 ns, TNS 0.000 ns
   9_final: ss_100C_1v60 hold WNS 0.197 ns, TNS 0.000 ns
   9_final: ff_n40C_1v95 hold WNS 0.032 ns, TNS 0.000 ns

No slew, loop reserve or sign-off figure was read on P21. Two earlier drafts of the step were
stopped before their routing: the first timed each trial with the scan case analysis set and
taken off again, which times the whole block each time, and the second read the cells of every
path group's worst path together, and so tried cells of a met path.

Weakness seen: a trial that shifts a cell west reads its slack with the cell's old parasitics,
so ``_097069_ xnor2_4 -0.217 shifted`` is not a judgement of the shifted place. The step takes
a trial only where it gains, and none of the shifted ones did here.

R2: the ECO layout on R1's base again
-------------------------------------

In R2 (commit 0d9e729) the base's own checks passed again and its sign-off ended in
``SIGNOFF PASS corvo_jd: 28 passed`` with R1's figures (setup +0.005464 ns). The ECO layout
stage (R2E) wrote its GDS at 06:02. Its sizing round repeated P21's lines, base sizing included
(``place32732`` buf_4 to buf_6, 297 cells, 0 router violations), and its final extraction reads
setup +0.043 ns at ss, hold +0.197 ns at ss and +0.032 ns at ff. The end of the session stopped
R2 in the ECO revision's views.

R3: both revisions signed off
-----------------------------

R3 is the fifth sitting, at commit f1b4ac6 (49 minutes).
The base half ran its own checks and ``signoff run signoff/corvo_jd.toml -j 8 --record`` on R1's
final database; the ECO half wrote the ECO revision's views from R2E's final database
(``make eco-views``), ran its own checks with the loop held to zero slack and
``signoff run signoff/corvo_jd_eco.toml -j 8 --record``. The last lines of each::

   SIGNOFF PASS corvo_jd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: bench_lanes=6 bench_slot_cycles=35780 synth_cells=74740 die_area_um2=8.6452e+06
   core_area_um2=8.5803e+06 cell_area_um2=8.8027e+05 wire_length_um=4.1392e+06 power_mw=164.41
   period_ns=13.333 setup_slack_ns=0.043007 hold_slack_ns=0.032417 timed_endpoints=29282
   exceptions=10 excepted_endpoints=22 max_delays_ns=79.999 slot_cycles_over_line=-2220
   eco_cells_changed=297
   SIGNOFF PASS corvo_jd_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The base's figures are R1's to the last digit (setup +0.005464 ns, hold +0.035136 ns at ff and
+0.205 ns at ss, power 164.297 mW, static drop 0.167% on VGND), and so are its own checks (loop
reserve +2.922 ns, band update +3.103 ns, window +9.865 ns, previous-symbol operand +3.991 ns).

The ECO revision on R1's base (R3E), from sign-off's report:

* setup +0.043 ns at ss_100C_1v60, hold +0.032 ns at ff_n40C_1v95 and +0.197 ns at ss, shift
  mode setup +17.857 ns at ss;
* no pin over the slew or capacitance limits (electrical, 19 of 19 items), antenna passes;
* frozen: 0 changes of ports, pins, pin order, outline and clock tree beyond the three listed
  new sinks; 283 cells added, 8 resized, 6 moved, 0 removed, 784 nets routed again; goals:
  297 changed cells, at most 300;
* DRC (2,148 s) finds no violation and lvs passes, the SRAMs as black boxes, density not
  checked;
* power 164.41 mW at tt, 108.20 mW of it in the SRAMs; static drop 0.084% on VPWR (1.51 mV) and
  0.168% on VGND (3.02 mV);
* bench 35,780 slot cycles, mutants 96.7% and 100% of the control mutants caught, 99.5% of lines
  and 99.1% of branches covered; equiv, rtl and gatesim pass.

Its own checks: the 16 chains shift on the ECO netlist (459 to 461 flops on ``core_clk``, 42 on
``cfg_clk``), the four-state reset check, the SRAM read registers and the clock report pass
(``cfg_clk`` mean 0.048 ns before ``core_clk``'s at ss and 0.155 ns at ff), utilization over
the L is 46.0%, and the loop reserve, held to zero, reads loop multiplier +0.415 ns (from
``u_solver.decision_copy_q[10]`` to ``decision_copy_q[46]``), band update +0.772 ns, window
from ``u_sd`` +9.857 ns and previous-symbol operand +1.529 ns. The view check of the ECO views
read, in function mode, setup 0.043 ns and hold 0.195 ns at ss_100C_1v60, 3.902 ns and 0.088 ns
at tt_025C_1v80, 5.000 ns and 0.032 ns at ff_n40C_1v95, and 17.857 ns of setup in shift mode at
ss; between the clocks at ff, ``core_clk`` to ``cfg_clk`` has 0.183 ns of hold and ``cfg_clk``
to ``core_clk`` 0.288 ns.

R3's ``--record`` wrote the ECO revision's figures into the checkout's ``runs/signoff.csv``;
the repository's file carries them since the commit of this record. The base rows were
unchanged. A second run on the same build,
``signoff run signoff/corvo_jd_eco.toml -j 6 --release --out build/signoff/eco_release`` (44
minutes), judged it with the release bars and compared its figures with the record::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS corvo_jd_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

``make picture-final`` and ``make picture-eco``'s commands, run by hand in the same checkout
after R3, drew doc/layout.png and doc/layout_eco.png from R1's and R2E's final databases.

What is open
------------

* No single uninterrupted ``make signoff`` has run from a clean checkout. The release run is
  split over five sittings and three commits (049f0d1, 0d9e729, f1b4ac6), joined by the content
  stamps: each later sitting ran no stage whose inputs were unchanged. Uninterrupted, it would
  take about 6 hours 45 minutes on 8 threads (about 5 hours to the base's GDS, then the ECO
  layout, views and sign-off beside the base's sign-off), longer than a working session.
* W10's database, the base that DF20 was signed off on, cannot be rebuilt from the committed
  files; R1's can, and the release is R1's. The cause is traced above: round 2 renames 48
  antenna diodes after it records the block's cells, so it counts them as new cells, legalizes
  them and routes their nets again. Recording the cells after the renaming would change round 2
  and everything after it, so it is left for a later base build.
* In the base sizing step a trial that shifts a cell reads its slack on the cell's old
  parasitics.
* Every timing, power and IR figure rests on the SRAMs' typical-only views and is an estimate.
