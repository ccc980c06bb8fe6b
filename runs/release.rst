Release run: make signoff on a clean checkout of 049f0d1 (runs R1 and R1E)
===========================================================================

Release 1.0 asks for one ``make signoff`` from a clean checkout that rebuilds both revisions to
GDS, runs the own checks and the whole sign-off run of each. This record covers the first such
run. It rebuilt and signed off the base revision (R1). The ECO revision's layout was built on
R1's base (R1E), but the make stopped before the ECO revision's views, own checks and sign-off,
and R1E's own final timing misses setup by 7 ps. Release 1.0 is therefore not marked. Timing,
power and IR figures rest on the SRAMs' typical-only views, so they are estimates.

How it ran
----------

A clone of commit 049f0d1 in a folder of its own, run with an empty HOME and only PATH,
PDK_ROOT, PDK, FLOW_HOME and PYTHON_EXE set, as
``make signoff SIGNOFF_FLAGS=--record NUM_THREADS=8`` (the ECO layout stage pins itself to 6
threads). The run took three sittings:

1. 2026-12-25 21:54 to about 00:05: synthesis to the routed database (8_route.odb written at
   00:00), then the start of the first ECO round. The end of the working session stopped it.
2. 2026-12-26 00:19: the same command in the same checkout. The stamps hash each stage's inputs,
   so the stages up to 8_route.odb were not run again. The first ECO round ran from its start.
   The rounds and the final stage wrote 9_final.gds at 03:11.
3. 03:11: the sequential make was stopped at that point, after the base's GDS was written. Its
   two halves were then started side by side in the same checkout, as
   ``make -k -j2 signoff-base signoff-eco SIGNOFF_FLAGS=--record NUM_THREADS=8``, so that the ECO
   layout could run while the base was signed off.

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
step (runs/closure_round2.rst). The cause of the difference has not been traced. The effect is
that W10's database cannot be rebuilt from the committed files, and R1's can.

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

What is open
------------

Release 1.0 is not marked. The base revision is signed off from a clean checkout (R1, and its
``--release`` run). The ECO revision has not been signed off on R1's base. The release checkout
was brought to commit 0d9e729 and ``make signoff SIGNOFF_FLAGS=--record NUM_THREADS=8`` started
there at 04:51: only the ECO layout's stamp changed, so the base is not rebuilt, and its own
checks and sign-off run beside the ECO revision's layout. The layout, views, own checks and
sign-off of the ECO revision take about two and a half hours, longer than the working session
had left. In that run (R2, commit 0d9e729) the base's own checks passed again and its sign-off
ended in ``SIGNOFF PASS corvo_jd: 28 passed`` with R1's figures (setup +0.005464 ns), and the
ECO layout stage (R2E) wrote its GDS at 06:02. Its sizing round repeated P21's lines, base sizing
included (``place32732`` buf_4 to buf_6, 297 cells, 0 router violations), and its final
extraction reads setup +0.043 ns at ss, hold +0.197 ns at ss and +0.032 ns at ff. The end of the
session stopped R2 in the ECO revision's views: the ECO views, own checks and sign-off have not
run. Next: ``make signoff SIGNOFF_FLAGS=--record NUM_THREADS=8`` again in the same checkout; the
ECO layout keeps its stamp, so the views, own checks and both sign-off runs remain (about an
hour).
