Layout of the damped-feedback ECO
=================================

Run DF1 builds the layout of the damped-feedback revision with ``make eco-layout`` (commit
4a82713) on the base revision's routed database of run D11b (runs/closure_routing.rst). The base's
``9_final.odb`` did not exist yet when the run started, so the run took ``8_route.odb``, which the
final stage writes unchanged as ``9_final.odb``, and the base's own extraction of it at
ss_100C_1v60 and ff_n40C_1v95 as its parasitics. The run used 3 threads. Every timing figure
rests on the SRAMs' typical-only views, so it is an estimate.

How the stage works
-------------------

``eco/damp_eco.py`` runs in ``openroad -python`` and calls the flow's Tcl where it serves. It
reads the routed database and its SPEF, starts an incremental global route, and then
``eco/damp_netlist.py`` edits the netlist on OpenDB:

- The combinational logic of eco/rtl.patch is written as small Verilog modules in
  ``eco/damp_logic.v`` and mapped once by ``make eco-logic`` with the base synthesis' cells and
  dont-use list. Each six-bit damped part (``eco_damp``, 30 cells) is instantiated six times:
  the solver's real and imaginary next decision, and the canceller's lower and upper operands.
- The solver's ``decision_q`` and copies 0 to 3 take the damped decision through the buffer trees
  that repair had built, and copy 4 keeps the undamped one. The band update of the last row reads
  copy 3 in place of copy 4, as the patch's COPY table says.
- The canceller's 32 operand bits are cut after their source and before the trees that feed the
  eight rows. The sign bits 9:6 and 19:16 of the lower operand follow the damped sign.
- The three registers ``u_csr.damp_reg``, ``u_loader.hdr_damp_reg`` and ``u_canc.damp_pass_q_reg``
  are scan flops (sdfxtp_4 and sdfrtp_4). Each one is placed beside the register of its own unit
  that gives the shortest wires to its logic, takes that register's clock leaf, scan enable and
  reset, and follows it in its scan chain. The chains grow to 461, 461 and 42 flops, and the
  core_clk chains stay within 459 to 461.

Each damped part is placed beside the drivers of the bits that it takes. Where a wire must cross
the die (copy 3 to the last row, the damped signs, the damp bits between the units), one buffer
drives it. Cells that the change does not touch are held, so that repair only buffers and sizes
the new and rewired nets. The stage then legalizes the new cells with every other cell locked,
destroys the wires of the changed nets, ends the incremental global route and routes in detail.

Trials before the run
---------------------

The netlist change and legalization ran first on the base's placed, clock-tree and global-route
databases of the same rebuild (``make eco-trial``). The first trial changed 660 cells, because
the damping logic was spread along its nets and repair buffered every long wire. Clustering each
damped part beside its drivers, one buffer for each long wire, and the reset and test inputs
taken from the reset synchronizer's bypass multiplexer brought the global-route trial to 283.
Mapping the damped value with a prefix carry tree saved 0.3 ns at the same 30 cells.

On the trial netlists ``signoff run --only equiv,rtl`` passed both checks (run eco_trial3) and
``make eco-scan-shift`` passed all 16 chains. A trial in which the last row read the nearest of
copies 1 to 3, all loaded with the same damped value, saved 40 cells; equiv passed it but rtl
failed on 76 band registers, because rtl compares register by register (run eco_trial_clone), so
the stage follows the patch.

Figures of run DF1
------------------

The stage's own lines, with the base's figures before the change::

   9_eco_before: ss_100C_1v60 setup WNS -1.324 ns, TNS -14.714 ns
   9_eco_before: ff_n40C_1v95 hold WNS 0.030 ns, TNS 0.000 ns
   eco_damp: after the netlist change, 241 added, 0 resized, 0 moved, 90 rewired, 0 removed cells
   eco_damp: after the change, before repair: ss_100C_1v60 setup WNS -1.610 ns, TNS -85.705 ns
   [INFO RSZ-0038] Inserted 27 buffers in 10 nets.
   eco_damp: after the hold repair, 268 added, 0 resized, 0 moved, 90 rewired, 0 removed cells
   9_eco_legal: ss_100C_1v60 setup WNS -1.324 ns, TNS -14.714 ns
   eco_damp: 398 nets to route again
   [INFO ANT-0002] Found 19 net violations.
   [INFO GRT-0015] Inserted 104 diodes.
   eco_damp: 2 antenna nets after routing
   eco_damp: 0 router violations after routing
   eco_damp: 372 cells added, resized or moved, limit 300

The stage's own count takes in the 104 antenna diodes of its antenna round, so it stopped the
make rule after writing the database and before extraction and GDS. Sign-off does not count the
diodes: its frozen check gives 268 cells added, 0 resized, 0 moved, 0 removed and 783 nets
rerouted, so the goal ``eco_cells_changed`` (at most 300) passes.

Of the 268 added cells, 241 come from the netlist change (the six damped parts of 30 cells
each, the enable, sign, pass, header, CTRL write and read-data logic, the three flops and the
stage's own buffers for long wires) and 27 are repair buffers. No cell of the base was resized or
moved.

Checks on the ECO database (``signoff run signoff/corvo_jd_eco.toml --only
frozen,equiv,rtl,slack,goals -j 2 --out build/signoff/eco_df1``)::

   FAIL  frozen       4 of 5 items passed, 118 s
           fail clock_tree: 3 changes: u_canc.damp_pass_q_reg (added), u_csr.damp_reg (added), u_loader.hdr_damp_reg (added)
   PASS  equiv        6 of 6 items passed, 220 s
   FAIL  slack        41 of 42 items passed, 291 s
           fail setup/func/ss_100C_1v60: -1.3495 ns (at least 0), u_canc.g_row[0].operand_lower_q[11]_reg/Q to u_canc.lower_re_q[21]_reg/D; 122 of 14314 endpoints miss, by 34.16 ns in all
   PASS  rtl          7 of 7 items passed, 477 s
   ERROR goals        1 of 3 items passed, 0 s

The clock_tree failure lists only the three new registers as new sinks, and they are now under
``except`` in signoff/corvo_jd_eco.toml (commit a8479ab), which has not been run again. The two
goals in error need the bench and the die area, which this run left out. The worst setup path is
a canceller multiply-accumulate path of the base (the base's own STA gave -1.324 ns before the
change), and every hold item passed.

The loop reserve check (``make eco-loop-reserve``, a reserve of 0 ns, on the ECO database with an
own extraction at ss_100C_1v60) fails::

   FAIL loop: loop multiplier:         -0.687 ns, u_solver.decision_copy_q[10]_reg/Q to u_solver.decision_copy_q[46]_reg/D, below the 0 ns reserve
   loop: band update:             +1.033 ns, u_solver.decision_copy_q[53]_reg/Q to u_canc.g_row[5].operand_lower_q[7]_reg/D
   loop: window from u_sd:        +9.790 ns, u_sd.rdata[2]_reg/Q to u_canc.window_q[122]_reg/D
   loop: previous-symbol operand: +1.033 ns, u_solver.decision_copy_q[53]_reg/Q to u_canc.g_row[5].operand_lower_q[7]_reg/D

The solver's loop misses by 0.687 ns with the damping in it, so the ECO does not yet keep the
loop in one cycle at the slow corner. The damped part takes about 2 ns there, and the loop's
reserve in this base is smaller than the plan's 2.5 ns. ``make eco-scan-shift`` passed all 16
chains (40 passed, 0 failed).

========================  ===========  ============================
Figure                    Base         DF1
========================  ===========  ============================
setup WNS at ss (ns)      -1.324       -1.324 after legalization
setup TNS at ss (ns)      -14.714      -14.714 after legalization
hold WNS at ff (ns)       +0.030       +0.030 after legalization
cells added + resized     n/a          268 + 0 by frozen (limit 300)
router violations         n/a          0
antenna nets              0            2 after one antenna round
loop multiplier slack     n/a          -0.687 (extracted, ss)
setup WNS, sign-off       n/a          -1.350 (ss, func)
========================  ===========  ============================

The slack figures after legalization are STA on the base's SPEF with placement estimates for the
changed nets, and the worst path is the base's own. After legalization the new paths are not the
worst ones, so the ECO's loop paths have more than -1.324 ns at that estimate.

What was not run or is open
---------------------------

- The stage stopped on its own cell count, which includes the antenna diodes, so the
  extraction at tt and ff, ``flow/final_timing.tcl`` and the GDS of the ECO were not made, and
  ``make eco-layout`` does not finish as committed. The count should leave out the diodes, as
  sign-off does, and the antenna round should stop on the diodes that it adds.
- Two antenna nets are left, and the antenna, drc, lvs and electrical checks were not run.
- The loop misses by 0.687 ns and sign-off setup misses by 1.350 ns at ss.
- ``make eco-views`` was not run, and the frozen check with the new exceptions was not run again.
- The base database was D11b's ``8_route.odb``, with the base's extraction of it, and not
  the base's ``9_final.odb``, which did not exist when the run started.
- A failed placement check was noted and the run went on (commit 6b91ea9); the stage now
  fails at its end when any placement check failed, after it has written its database. DF1's
  checks all passed.

Run DF2
-------

Run DF2 builds the layout again with ``make eco-layout NUM_THREADS=4`` (commit d244b8b) on a
fresh routed database of the base revision (main at 717a371, rebuilt from synthesis). As for
DF1, the base's ``9_final.odb`` did not exist yet, so the base folder holds its ``8_route.odb``
as ``9_final.odb`` and the base stage's own extraction of it at ss_100C_1v60 and ff_n40C_1v95.
The rebuild reproduced D11b: the stage read setup WNS -1.324 ns and TNS -14.714 ns before the
change, as DF1 did. Every timing figure rests on the SRAMs' typical-only views, so it is an
estimate.

Cause
~~~~~

Trials with ``make eco-trial`` on the base's placed and global-route databases, with DF1's
scripts, put the loop 3.2 ns behind the base (-1.04 ns against +2.14 ns at placement). Reading
the loop paths gave three causes:

- The damped part took 2.9 ns in place against 2.26 ns alone. ABC's default mapper gave the
  30-cell part seven levels with weak last stages (mux2i_1 at 0.73 ns, xnor2_1), however low
  the delay target.
- Nothing sized it. Setup repair takes the worst endpoints first, and the base's held failing
  endpoints came before the loop's, so DF1's capped repair never reached the loop.
- A trial read no wire load at all, so its own figures could not show the miss.

Two further ECO paths appeared in the trials. The lower operand's sign extension took the
damped sign through the whole damped part and some 1.4 mm of wire (-1.34 ns, worse than the
base), and the operand enable and sign multiplexers sat far from the registers and sources they
read, which cost repair buffers.

Fix
~~~

Commit d244b8b maps the solver's damped parts (``eco_damp_loop``) with ABC's tree mapper,
36 cells and 1.76 ns alone, and the canceller's for area, 28 cells. A loop sizing step holds
every cell but the new ones, the clip outputs and a few base cells on the worst loop paths, sets
every other endpoint false for setup, sizes up, and takes the false paths out again. It runs
before and after legalization, with ``improve_placement`` on the solver's two parts between. The
lower operand's damped sign comes from two levels of its own gates (``eco_damped_sign``). The
operand enable sits beside the tag and phase registers and the sign multiplexers beside their
sources. A trial estimates every net from placement. On the global-route trial this gave a loop
slack of -0.11 ns after legalization and left setup WNS at the base's -1.089 ns.

Commit 7deb8f0 leaves diodes, fill and taps out of the stage's own count and ends the antenna
rounds on a round that adds no diode, so the make rule now runs to the GDS.

Figures
~~~~~~~

The stage's own lines::

   9_eco_before: ss_100C_1v60 setup WNS -1.324 ns, TNS -14.714 ns
   eco_damp: after the netlist change, 251 added, 0 resized, 0 moved, 90 rewired, 0 removed cells
   [INFO RSZ-0038] Inserted 26 buffers in 9 nets.
   eco_damp: loop sizing before legalization: worst loop slack 0.385 to 0.385 ns, 16 base cells free
   eco_damp: loop sizing after legalization: worst loop slack 0.385 to 0.385 ns, 16 base cells free
   eco_damp: 407 nets to route again
   eco_damp: antenna round 1: 94 diodes added for 19 nets
   eco_damp: antenna round 2: 13 diodes added for 2 nets
   eco_damp: 1 antenna nets after routing, 107 diodes added
   eco_damp: 0 router violations after routing
   eco_damp: 277 cells added, resized or moved, limit 300
   9_final: ss_100C_1v60 setup WNS -1.346 ns, TNS -39.857 ns
   9_final: ff_n40C_1v95 hold WNS 0.026 ns, TNS 0.000 ns

``make eco-layout`` finished: extraction at the three view corners, ``flow/final_timing.tcl``
and the GDS. ``signoff run signoff/corvo_jd_eco.toml --only frozen,equiv,rtl,slack,goals -j 4
--out build/signoff/eco_df2``::

   PASS  frozen       6 of 6 items passed, 205 s
   PASS  equiv        6 of 6 items passed, 220 s
   FAIL  slack        41 of 42 items passed, 274 s
           fail setup/func/ss_100C_1v60: -1.3462 ns (at least 0), u_canc.g_row[0].operand_lower_q[11]_reg/Q to u_canc.lower_re_q[21]_reg/D; 104 of 14314 endpoints miss, by 39.86 ns in all
   PASS  rtl          7 of 7 items passed, 462 s
   ERROR goals        1 of 3 items passed, 0 s
   figures: period_ns=13.333 setup_slack_ns=-1.3462 hold_slack_ns=0.026656 eco_cells_changed=277

Frozen counts 277 cells added, 0 resized, 0 moved, 0 removed and 959 nets rerouted, and its
clock tree item passes with the three new registers under ``except``. The worst setup path is
the base's own canceller path. The two goals in error need the bench and the die area, which
this run left out. ``make eco-scan-shift`` passed all 16 chains (40 passed, 0 failed).
``make eco-loop-reserve``::

   FAIL loop: into the registers:      -0.144 ns, u_solver.decision_copy_q[10]_reg/Q to u_solver.decision_copy_q[46]_reg/D, below the 0 ns reserve
   FAIL loop: loop multiplier:         -0.144 ns, u_solver.decision_copy_q[10]_reg/Q to u_solver.decision_copy_q[46]_reg/D, below the 0 ns reserve
   loop: band update:             +0.821 ns, u_solver.decision_copy_q[53]_reg/Q to u_canc.g_row[7].operand_lower_q[5]_reg/D
   loop: window from u_sd:        +9.775 ns, u_sd.rdata[2]_reg/Q to u_canc.window_q[122]_reg/D
   loop: previous-symbol operand: +0.821 ns, u_solver.decision_copy_q[53]_reg/Q to u_canc.g_row[7].operand_lower_q[5]_reg/D

========================  ===================  ===================
Figure                    DF1                  DF2
========================  ===================  ===================
loop multiplier slack     -0.687 ns            -0.144 ns
band update slack         +1.033 ns            +0.821 ns
setup WNS, sign-off       -1.350 ns            -1.346 ns
setup TNS, sign-off       -34.16 ns            -39.86 ns
hold WNS at ff            +0.030 ns (stage)    +0.027 ns (sign-off)
cells added + resized     268 + 0              277 + 0
stage's own count         372, stopped         277
router violations         0                    0
antenna nets              2                    1
extraction, GDS           not made             made
frozen check              fail (clock tree)    pass
========================  ===================  ===================

The loop still misses by 0.144 ns, so the ECO does not yet keep the loop in one cycle at the
slow corner. The loop sizing did nothing in DF2: in the routed session the new nets carry no
wire parasitics until repair estimates them, so the stage read the loop at +0.385 ns, above its
0.3 ns margin. A second run on the same base with a margin of 1.5 ns (the same commit, with
``ECO_LOOP_MARGIN_NS=1.5`` and ``ECO_DIR=build/eco2``) sized the loop and reached -0.085 ns into
the decision registers and -0.033 ns from them, with 278 cells and one antenna net, but its
setup WNS fell to -1.537 ns on another path, so it did not land and sign-off was not run on it.

What was not run or is open
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The loop misses by 0.144 ns at ss. Its sizing needs the new nets estimated in the routed
  session before it acts, and each damped part still spreads over about 40 um when legalized.
- The ECO adds failing canceller endpoints through its damped parts: sign-off TNS went from the
  base's -14.71 ns (the stage's figure) to -39.86 ns, with the worst path still the base's.
- One antenna net is left after two rounds. The antenna, drc, lvs, electrical, placement and
  routing checks were not run, nor ``make eco-views``.
- The goals check errs on the bench and die-area figures, which the run's ``--only`` list
  leaves out.
- The base database was ``8_route.odb`` with the base stage's extraction, not ``9_final.odb``.

Run DF3: the ECO on D14's final database, with its views
--------------------------------------------------------

Run DF3 is ``make eco-layout eco-views NUM_THREADS=6`` at commit c226017 (the ECO scripts of
DF2), with ``ECO_BASE`` set to a copy of D14's final database and ``ECO_DIR`` to a scratch
folder, so that the base's own ECO stage could run beside it. Its results were copied to
build/eco/flow once the base's final database was D14's again, and ``make eco-scan-shift``,
``make eco-loop-reserve`` and ``signoff run signoff/corvo_jd_eco.toml -j 8`` ran on them.

The layout equals DF2's: 277 cells added, 107 diodes, 0 router violations, one antenna net
left, setup -1.346 ns and TNS -39.86 ns at ss in sign-off. ``make eco-views`` wrote the GDS, the
LEF abstract, Liberty at the three corners (one corner a session), the netlists, SPEF and the
SDC of both modes, and its view check read each SDC alone at each corner::

   view-check: func at ss_100C_1v60, 2 clocks, setup -1.346 ns, hold 0.179 ns
   view-check: func at ff_n40C_1v95, 2 clocks, setup 4.996 ns, hold 0.027 ns
   view-check: shift at ff_n40C_1v95, cfg_clk to core_clk, min slack 0.291 ns

``make eco-scan-shift`` passed all 16 chains. ``make eco-loop-reserve`` failed at -0.144 ns on
the loop multiplier (``decision_copy_q[10]`` to ``decision_copy_q[46]``), as in DF2. The sign-off
run passed frozen, equiv, rtl, bench, coverage, mutants, gatesim, clocks, routing, placement,
ir, power, goals (277 cells against 300), lvs and drc (the SRAMs as black boxes, density not
checked). It failed three checks, and its record check erred because runs/signoff.csv has no
row for the ECO revision yet, since it ran without ``--record``::

   FAIL  antenna      fail nets: 1 nets break an antenna rule: eco_damp_keep_net_11 on met3 at u_solver.decision_copy_q[58]_reg/D (ratio 4116.48, at most 3991.04)
   FAIL  electrical   fail slew/func/ss_100C_1v60: 159 pins over; worst wire36038/A 1.163 ns (at most 0.75), eco_damp_loader_231/S 1.116 ns
   FAIL  slack        fail setup/func/ss_100C_1v60: -1.3462 ns (at least 0), u_canc.g_row[0].operand_lower_q[11]_reg/Q to u_canc.lower_re_q[21]_reg/D; 104 of 14314 endpoints miss

The antenna net is the one that DF2's two antenna rounds left. The ECO adds 35 slew pins to the
base's 124, on the damped parts' nets, and its setup misses are the base's paths plus those
through the damped parts.

The run took 44 minutes and ended::

   SIGNOFF FAIL corvo_jd_eco (not signed off): 27 passed; failed: antenna, slack, electrical, record; not applicable: rebuilt, levels, faults

Run DF4: the ECO on D14's final database with every net estimated
-----------------------------------------------------------------

DF3 read the loop at +0.385 ns in the stage and -0.144 ns once extracted. Two faults lay behind
that. ``eco_worst_loop`` took the first path that ``find_timing_paths`` returned, which belongs
to the first path group and not to the worst, so it printed +0.385 ns before and after sizing.
And the nets that the netlist change makes or rewires by OpenDB carried no wire in the routed
session, or the base's extracted wire for another driver: the last new gate of the worst loop
path drives a base buffer through such a net. A probe that estimated every net of DF3's
legalized database from placement put that path at -0.366 ns. Estimating the changed nets one
by one (``est::estimate_parasitic_net``) stopped the next repair with EST-0104, and reading the
base's extraction after a full estimate took the estimates off the new nets again.

Commit ba82f25 therefore estimates every net from placement after the change and again after
legalization, takes the worst slack over the decision registers' D pins, and runs up to four
antenna rounds. Its first run stopped in the incremental global route with GRT-0232 (routing
congestion too high), so commit 922173d gives that route the route stage's ten
rounds against overflow and lets the detailed route settle what is left. DF4 is
``make eco-layout eco-views NUM_THREADS=6`` with ``ECO_BASE`` set to a copy of D14's final
database and ``ECO_DIR=build/df4``, at that commit::

   eco_damp: after the slew repair, 291 added, 4 resized, 0 moved, 90 rewired, 0 removed cells
   eco_damp: loop sizing after legalization: worst loop slack -0.350 to -0.039 ns, 16 base cells free
   eco_damp: antenna round 1: 95 diodes added for 16 nets
   eco_damp: antenna round 2: 3 diodes added for 2 nets
   eco_damp: 0 antenna nets after routing, 98 diodes added
   eco_damp: 295 cells added, resized or moved, limit 300
   9_final: ss_100C_1v60 setup WNS -3.010 ns, TNS -65.828 ns

With the new nets estimated, the slew repair added 40 buffers where DF3's added 26, and the
sizing now acted on the loop. The loop multiplier rose to +0.145 ns (``make loop-reserve`` with
a reserve of 0 on DF4's database), and the antenna rounds left no net. But the band update and
the previous-symbol operand fell to -0.743 ns, on the path from ``decision_copy_q[59]`` through
the damped part of ``operand_lower`` to ``u_canc.g_row[7].operand_lower_q[15]``: the repair's
buffer ``wire38028`` (buf_6) drives 0.454 pF there and takes 0.90 ns, with 1.52 ns in the base
buffer after it. That is about 2 mm of wire, which the global route's overflow rounds made, and
the stage's sizing looks only at the paths into the decision registers, so it never saw this
one. The worst setup path of the block, -3.010 ns, is the same path.

=========================  ==========  ==========
Figure                     DF3         DF4
=========================  ==========  ==========
loop multiplier slack      -0.144 ns   +0.145 ns
band update slack          +0.821 ns   -0.743 ns
setup WNS, stage's STA     -1.346 ns   -3.010 ns
cells added + resized      277 + 0     291 + 4
antenna nets               1           0
router violations          0           0
=========================  ==========  ==========

The figures are extracted and rest on the SRAMs' typical-only views, so they are estimates.
The stage's sizing must also take the paths into ``u_canc.g_row[*].operand_lower_q``, and the
changed nets need a global route that neither overflows nor detours them.

DF4's results were copied to build/eco/flow, where the sign-off configuration reads them, and
the own checks ran on them one by one (``OWN_DB=build/eco/flow/9_final.odb``, the loop held to
zero slack): scan shift, the four-state reset check, the clock report, utilization and the SRAM
read registers passed, and the loop reserve failed as above. ``signoff run
signoff/corvo_jd_eco.toml -j 6 --record`` took 51 minutes (drc 2,854 s) and passed antenna, drc,
lvs, frozen, equiv, rtl, bench, coverage, mutants, gatesim, clocks, routing, ir, power and goals
(295 cells against 300)::

   FAIL  electrical   13 of 19 items passed
           fail slew/func/ss_100C_1v60: 162 pins over; worst eco_damp_far_219/A 2.281 ns (at most 0.75), load_slew35053/A 1.79 ns (at most 0.75)
           fail slew/func/tt_025C_1v80: 10 pins over; worst eco_damp_far_219/A 1.506 ns (at most 0.75), place18653/A 1.169 ns (at most 0.75)
   FAIL  slack        41 of 42 items passed
           fail setup/func/ss_100C_1v60: -3.0103 ns (at least 0), u_canc.column_tag_q[15]_reg/Q to u_canc.g_row[7].operand_lower_q[15]_reg/D; 117 of 14314 endpoints miss, by 65.83 ns in all
   SIGNOFF FAIL corvo_jd_eco (not signed off): 28 passed; failed: slack, electrical; not applicable: rebuilt, levels, faults, record

The run wrote the ECO revision's figures to runs/signoff.csv for the first time. Slack and
electrical stand in signoff/pending with these figures.

Loop sizing, flop placement and detours: runs DF6 and DF7
---------------------------------------------------------

DF6 and DF7 tried a set of changes to eco/damp_eco.py and eco/damp_netlist.py on a copy of
E17's final database (``make eco-layout ECO_DIR=build/df7 ECO_BASE=build/e17base``, 6 threads).
The changes were kept out of the main line, since neither run reached a routed result:

* The loop sizing took only the decision registers' D pins, which read -0.039 ns after
  legalization in DF4 while the band update missed by 0.743 ns once routed. It now takes 795
  endpoints: the decision registers, the canceller's ``operand_lower_q``, ``operand_upper_q``
  and ``window_q`` D pins, and the worst 500 endpoints that the decision registers reach.
* ``u_canc.damp_pass_q_reg`` stood 6,401 um from its logic in DF4. It now joins the canceller's
  control registers beside ``second_q`` (181 um), which took its slack at placement from
  +0.845 to +1.548 ns and dropped the ``second_q`` buffer.
* 61 changed nets had guides over 20 um outside their pins' box after the global route (worst
  ``u_canc.damped_lower[5]``, 617 um). Each such net was given guides over its pins' box on met1
  to met4 in place of its own, which left none outside.

The stage's estimate after legalization came to -0.570 ns (TNS -9.68 ns), against DF4's
-1.089 ns, with +0.043 ns into the decision registers and -0.331 ns at the worst of the 795 loop
endpoints, and 292 cells changed. DF6 stopped twice at the end of its global route
(``dbTech::findLayer``) before those fixes, and the detailed route of both runs then converged
slowly on the forced guides: 186 violations at pass 11 in DF6 (DF4 had none), and 99 after 20
passes in DF7, whose two antenna rounds left 269, and DF7 was stopped during the extra route
that follows them. Nothing of either run was extracted or signed off, and the ECO revision
has not been rebuilt on E20, the base revision's present final database.

Detours through the canceller's channel junction: runs DF8 and DF9
------------------------------------------------------------------

DF8 and DF9 ran the ECO stage on a copy of E20's final database (``ECO_BASE=build/e20base``,
6 threads), with the incremental global route of the changed nets ended without rounds against
overflow (``-congestion_iterations 0``), as in the base's second ECO round. DF8 (branch
eco-df8, commit 0202bac) also took the trial changes of DF6 and DF7 without their pin-box
guides. DF9 (branch eco-df9, commit f6109f7) kept main's placement and sizing (DF4's) and adds
a step that routes again the nets that the antenna rounds leave with violations. Neither
branch is merged.

DF8 ran to the end of its detailed route and stopped at 56 router violations, all on one net
(``net38375``, between the repair buffers wire38393 and wire38392) whose met2 guide, made by the
first antenna round's route, crossed u_mf0's obstructions. Its ss and ff extraction, read by the
final timing script and the loop reserve report, gave::

   eco_damp: 65 changed nets with guides over 20 um outside their pins' box: u_canc.operand_lower\[5\] 618 um, ...
   eco_damp: 56 router violations after routing
   eco_damp: 292 cells added, resized or moved, limit 300
   9_final: ss_100C_1v60 setup WNS -7.292 ns, TNS -587.352 ns

The band update fell to -6.650 ns, through the base cell ``_086009_`` (o21ai_4) driving
0.556 pF. ``u_canc.operand_lower[5]`` has its pins within 150 x 90 um and 2,598 um of wire, in a
loop round u_mf0. DF9 was stopped after its global route, since 41 changed nets left their box
(7 by over 100 um, worst ``net38357`` at 605 um), which the stage's lines show before its
detailed route::

   eco_damp: after legalization, 292 added, 4 resized, 0 moved, 90 rewired, 0 removed cells
   9_eco_legal: ss_100C_1v60 setup WNS -0.809 ns, TNS -16.394 ns
   eco_damp: 41 changed nets with guides over 20 um outside their pins' box: net38357 605 um, net38345 587 um, ...

The detoured nets are the same connections in DF4, DF8 and DF9. Bits 5 and 15 of
``u_canc.operand_lower`` are driven from the junction of the u_sd/u_mf0 and u_mf0/u_gram1
channels (``_086009_`` at (1426, 568) um and ``_085864_`` at (1409, 571) um), and so are the
trees after them. The damped part sits about 270 um west, so each bit goes out and back, and the
damped signs and the enable go to the far buffers in the same junction. In the base, 123 met3
and 129 met1 wires cross x = 1350 um in the 100 um channel, against about 147 tracks on each.
A plain global route of DF9's 428 unwired nets with the stock 50 rounds gave the same 7 nets
over 100 um, with 16 overflow left in gcells of zero capacity at (1380 to 1463, 517 to 552) um.
The rounds against overflow are therefore not the cause. The damped parts' connections into that
junction must move out of it, or the base's nets through it must. Neither has been tried, and
DF4's figures stay the ECO revision's last signed-off ones.

The ECO on the signed-off base: runs DF10 and DF11
--------------------------------------------------

DF10 is ``make signoff-eco SIGNOFF_FLAGS=--record NUM_THREADS=6`` at commit 76e4967
(the stage as DF4 ran it) on E22's final database, which W10 signed off. It stopped in its
second antenna round with DPL-0036: three diodes found no site, because the stage took the fill
out only within 25 um of the violating nets' pins. Commit 7e197b6 takes out every fill cell
before each antenna round, as the base's rounds do, and DF11 is the same target at that commit::

   eco_damp: after legalization, 292 added, 4 resized, 0 moved, 90 rewired, 0 removed cells
   eco_damp: loop sizing after legalization: worst loop slack -0.124 to 0.198 ns, 16 base cells free
   eco_damp: antenna round 1: 119 diodes added for 20 nets
   eco_damp: antenna round 2: 9 diodes added for 2 nets
   eco_damp: 0 antenna nets after routing, 128 diodes added
   eco_damp: 0 router violations after routing
   eco_damp: 296 cells added, resized or moved, limit 300
   9_final: ss_100C_1v60 setup WNS -3.129 ns, TNS -135.283 ns
   9_final: ff_n40C_1v95 hold WNS 0.032 ns, TNS 0.000 ns

The stage's final timing on its own extraction finds 39 slew pins over 0.75 ns at ss (worst
``wire38366/A`` 2.60 ns, ``eco_damp_far_219/A`` 2.38 ns). The worst path is DF4's again, from
``u_canc.column_tag_q[15]_reg`` through the damped lower operand to
``u_canc.g_row[7].operand_lower_q[5]_reg``: the repair buffer ``wire38367`` (buf_4) drives
0.481 pF and ``wire38366`` then takes 1.83 ns. These are the detoured crossings of the junction
that DF8 and DF9 found. DF11's views were written by ``make eco-views``.

``make eco-own-checks`` (commit ac95614) passed scan shift through all 16 chains, the four-state
reset check, the clock report (cfg_clk's mean 0.048 ns before core_clk's at ss), utilization
(46.0% over the L) and the SRAM read registers, and failed the loop reserve: the loop multiplier
keeps +0.409 ns, but the band update and the previous-symbol operand reach -1.402 ns, from
``u_solver.decision_copy_q[53]_reg`` to ``u_canc.g_row[7].operand_lower_q[5]_reg``. A whole
sign-off run of DF11 did not fit in the session. ``signoff run signoff/corvo_jd_eco.toml --only
frozen,goals,slack,electrical,antenna,clocks`` (build/signoff/eco_df11) gave::

   PASS  antenna      1 of 1 items passed, 120 s
   PASS  frozen       6 of 6 items passed, 148 s
           fail slew/func/ss_100C_1v60: 37 pins over; worst wire38366/A 2.598 ns (at most 0.75), eco_damp_far_219/A 2.385 ns (at most 0.75)
           fail capacitance/func/ss_100C_1v60: 2 pins over; worst wire38367/X 481.3 fF (at most 353.4), eco_damp_upper_im_203/Y 51.79 fF (at most 44.87)
           fail setup/func/ss_100C_1v60: -3.1292 ns (at least 0), u_canc.column_tag_q[15]_reg/Q to u_canc.g_row[7].operand_lower_q[5]_reg/D; 116 of 14314 endpoints miss, by 135.3 ns in all
   PASS  clocks       16 of 16 items passed, 426 s
   figures: period_ns=13.333 setup_slack_ns=-3.1292 hold_slack_ns=0.032047 eco_cells_changed=300

Sign-off counts 300 changed cells, at the limit. Its goals check erred, since the partial run
measured no slot cycles or die area.

The own checks' first start (inside ``make signoff-eco``) began to rebuild the base from its
global placement: ``eco-own-checks`` runs ``own-checks`` with ``LOOP_RESERVE_NS=0``, and the
base's stamps read that value. The run was stopped before it wrote a database, the stamp was
restored, and commit ac95614 leaves the base's final database out of that call's prerequisites.

A global route of the junction's base nets with the changed nets: probe DF12
----------------------------------------------------------------------------

DF12 is a probe at global route only, on DF9's database after its incremental global route
(scripts in a build folder, not committed). It destroyed the wires of the 2,308 base signal nets
whose guides cross x 1,250 to 1,550 um and y 450 to 650 um, and routed them globally with the
428 changed nets. Setup was estimated with E20's extraction on every net not routed and the
global route's estimate on the rest, at ss only:

=================================  ==========  =========  ================  =================  ==================
Global route                       overflow    WNS (ns)   changed nets      base nets          guide length,
                                                          > 20 / > 100 um   > 20 / > 100 um    changed / base
=================================  ==========  =========  ================  =================  ==================
changed nets alone, 50 rounds      30          -1.050     37 / 7            96 / 11            65.6 / 188.5 mm
with the base nets, 50 rounds      3           -0.773     23 / 1            135 / 58           49.5 / 315.0 mm
with the base nets, no rounds      2,197       n/a        1 / 0             13 / 0             46.6 / 170.4 mm
=================================  ==========  =========  ================  =================  ==================

The changed nets then route near their box, but the junction has too little room for every net
to run straight, so the rounds detour base nets instead (up to 953 um outside their box), and a
detoured base net's driver lost up to 1.49 ns. ``-critical_nets_percentage 10`` changed nothing.
The worst path stays the band update through the damped lower operand at -0.773 ns, since the
damped part sits about 270 um west of the drivers of bits 5 and 15 with a buffer chain after it.
Routing the base nets again is therefore not the fix; the damped lower operand's parts must move
to their drivers' side of the junction, or the crossing bits must be taken before it.

The damped sign beside its driver: runs DF13 to DF17
----------------------------------------------------

The drivers of ``u_canc.operand_lower`` bits 5 and 15 (``_086009_`` and ``_085864_``, o21ai_4)
sit just north of the junction, and each has two of its three inputs from south of it: the
column-tag path through ``_085995_`` (a211o_4 at (1026, 491) um) and ``_085810_``, and the
previous-symbol decision from the north, whose buffer tree already has branches south of the
junction (``place26600`` and ``place26570``). Commit 5f2314b rebuilds the lower operand's damping
round that:

- ``eco/damp_netlist.py`` copies each sign's driver. The copy takes each input from the net of
  that input's buffer tree with a pin nearest the part (all such nets carry the same value), so
  that it sits south of the junction beside the drivers of bits 4:0.
- ``eco_damp_low`` (eco/damp_logic.v) damps bits 4:0 from the copy's output and gives the kill,
  ``enable & (&value[4:0])``. Three quarters of a value keeps its sign, except that a damped -1
  is 0, so the damped sign is ``sign & ~kill``.
- ``eco_damped_keep`` (one nor2b) forms the damped sign beside the sign's own driver, north of the
  junction, from the undamped sign and the kill. It drives the sign's tree and, through the far
  buffer, the sign-extension multiplexers 670 um north. The kill, through a buf_12, is the only
  signal that crosses the junction. ``eco_damped_sign`` is gone.
- The canceller's parts are mapped for area and then sized for delay by ABC (``topo; upsize;
  dnsize``). By ABC's own estimate into 10 fF at ss, ``eco_damp`` went from 2.66 ns to 2.22 ns at
  the same 28 cells, and ``eco_damp_low`` maps to 27 cells and 1.97 ns.

A Python check of all 128 inputs (enable and six-bit value) against the RTL's ``dfe_damp``
formula found no mismatch in the damped sign, and sign-off's equiv check passed on the netlist.

Run DF13 is ``make signoff-eco SIGNOFF_FLAGS=--record NUM_THREADS=8`` at commit 5f2314b, on E22's
final database, as W10 signed it off. The layout stage took 38 minutes::

   eco_damp: after legalization, 282 added, 4 resized, 0 moved, 90 rewired, 0 removed cells
   eco_damp: 0 antenna nets after routing, 127 diodes added
   eco_damp: 0 router violations after routing
   eco_damp: 286 cells added, resized or moved, limit 300
   9_final: ss_100C_1v60 setup WNS -0.354 ns, TNS -2.461 ns
   9_final: ff_n40C_1v95 hold WNS 0.032 ns, TNS 0.000 ns

``make eco-own-checks`` passed every check, the loop reserve too: loop multiplier +0.410 ns,
band update and previous-symbol operand +0.695 ns, window from u_sd +9.737 ns (DF11: -1.402 ns).
The whole sign-off run (build/signoff/eco, recorded in runs/signoff.csv) ends in::

   SIGNOFF OPEN corvo_jd_eco (not signed off): 28 passed; open: slack, electrical

with drc (2317 s), lvs, equiv, rtl, frozen, goals (290 cells changed: 282 added, 4 resized,
4 moved), antenna, routing, ir (0.168%), power (164.4 mW), bench (35,780 slot cycles), mutants
and coverage passing. Slack misses by 0.354 ns at ss in 14 endpoints (TNS -2.461 ns), all on the
sign-extension bits through the kill and on bits 12, 13 and 3 of the lower operand; 34 pins at
ss are over the slew limit and one over the capacitance limit. The worst are the nets that the
router took round u_sd: ``_024805_``, the a211o_4's net, which the copy of bit 5's driver had
joined (2,280 um of wire for 419 um of pins, 1.91 ns at ``place20176/A``), and the two kills
(2,368 and 2,410 um for 370 um, 1.29 ns). The upper parts' outputs drive the trees' first
buffers at up to 1.22 ns, and the sign-extension multiplexers' selects see 1.48 ns through the
enable, which went 2.2 mm round u_mf0.

A look at those routes: each kill left the channel west, ran along the die's south edge below
u_sd on met1, and came up the channel between u_sd and u_gram0 into the junction from the south.
DRT's wires leave free tracks in the channel (at x = 1,100 um, 77 of 297 met1 and 87 of 148 met3
tracks are used), and the global route gave the same detours with met1's adjustment at 0 and
with ``grt::set_infinite_cap``, so the detours are not the channel's capacity. A trial on
DF13's global route with a repeater in the channel between u_sd and u_gram0, 120 um below the top
of u_sd, routed both parts of the kill straight (guides within 1,145 to 1,476 um in x).

Runs DF14 to DF16 ran the layout stage alone (``eco/damp_eco.py`` with eco.mk's settings, 6
threads) in build folders of their own, with the extraction and ``flow/final_timing.tcl`` run
after it by hand as eco.mk does; none of them was signed off. Each adds to the one before:

- DF14 (commit 746211c) stopped in a new step: ``all_fanout`` is no OpenSTA command.
- DF15 (commit 8458ae8): the copy of a driver whose tap net is longer than 250 um takes a copy of
  that net's logic driver as well, so ``_024805_`` keeps its pins and route (an a211o_4 more);
  each kill gets a buf_12 repeater at the waypoint in the channel between u_sd and u_gram0; so
  does the enable; copy 4 of a decision bit keeps its shared buffer where the buffer's other loads
  lie within 150 um of the clip, which saves five buffers; the new cells alone are sized for setup
  with every cell of the base held and a margin of 0.3 ns, free of the limit; and the stage counts
  a resized cell that legalization moves twice, as sign-off does. 295 cells; the kills routed
  straight, but the global route took other nets round instead, a tap net of the copied driver
  (``net26600``, 2.08 ns of slew), a far sign and the enable: setup -1.135 ns at ss.
- DF16 (commit e1e84f7): the enable's repeater moved west of the gap between u_mf0 and u_mf1, on
  the route that the enable took in DF13, so that each half carries half of the wire. 295 cells,
  0 router violations, 0 antenna nets; setup -0.075 ns (TNS -0.085 ns, two endpoints, bit 12 of
  the lower operand through the imaginary part), hold +0.032 ns at ff. 23 pins over the slew
  limit at ss, all on new cells' nets but ``_132265_`` (an upper operand's driver of the base),
  the worst ``eco_damp_upper_re_169/Y`` at 1.25 ns into the tree's clkbuf_16.

The global route does not take the same nets round from one run to the next (the kills in DF13,
the tap, a far sign and the enable in DF15, the imaginary kill's first half in DF16), so the
remaining slews are mended on the global route itself. The resizer's ``repair_design`` on the
global route's estimate stopped at once (RSZ-0074: it builds a tree from the global route for
every net, and the base's routed nets have none in this session; run DF17's first start). The
stage now estimates the rerouted nets from their global route, sizes up each new driver whose
loads read over ``ECO_GROUTE_SLEW_NS`` (0.5 ns, since the estimate reads low: DF16's 1.25 ns at
``place18501/A`` read under 0.75 ns there), and legalizes and routes the moved pins again in a
second incremental global route. A trial on DF13's global route had shown that a second
incremental window keeps every other net's guides.

Run DF17 is ``make signoff-eco SIGNOFF_FLAGS=--record NUM_THREADS=8`` at commit 76adcf0, which
sizes up every new driver of a pin that the global route's estimate puts over the slew or
capacitance limit, to the strongest cell of its kind (five: ``eco_damp_lower_re_110`` nor2_1 to
nor2_8, ``eco_damp_solver_im_61`` a21oi_1 to a21oi_4, ``eco_damp_solver_im_75`` xnor2_1 to
xnor2_4, ``eco_damp_upper_re_171`` a21boi_0 to a21boi_4, ``eco_damp_upper_re_175`` xor2_1 to
xor2_4). 295 cells, 0 router violations, 0 antenna nets; setup -0.154 ns (TNS -0.242 ns) and hold
+0.032 ns at ff on its own extraction, and 7 pins over the slew limit at ss on two drivers:
``eco_damp_upper_re_169`` (1.27 ns at ``place18501/A``, which the estimate had kept under the
limit) and ``_132265_``, a driver of the base whose upper operand bit feeds four cells of a
damped part (0.91 ns). DF17 was stopped in its view check, before its own checks and sign-off,
to make room for DF18.

Run DF18 is the same target at commit bc7fe95: a new driver is sized up where any of its loads
reads over 0.5 ns on the global route, the new loads of a driver of the base over the limits get
a buf_4 of their own (``_132265_``), and the new cells are sized to a 0.6 ns margin before the
route. It sized 49 drivers up, took 296 cells and routed with 0 violations and 0 antenna nets,
but came out worse: setup -0.299 ns (TNS -1.731 ns, 13 endpoints, among them the solver's loop
at -0.021 ns into ``u_solver.decision_copy_q[46]``), and 47 pins over the slew limit, now at the
inputs of cells that the strongest sizes load (``eco_damp_read_241/Y`` 1.02 ns,
``eco_damp_upper_im_186/Y`` 0.95 ns). The strongest cell of a kind is too big a step for cells
inside the damped parts.

DF18's own checks passed every check but the loop reserve (loop multiplier -0.021 ns into
``u_solver.decision_copy_q[46]``, band update +0.392 ns, previous-symbol operand +1.157 ns,
window +9.760 ns), and its whole sign-off run (build/signoff/eco, recorded in runs/signoff.csv)
ends in::

   SIGNOFF OPEN corvo_jd_eco (not signed off): 28 passed; open: slack, electrical

with drc, lvs, equiv, rtl, frozen, goals (296 cells changed: 283 added, 7 resized, 6 moved),
antenna, routing, ir (0.168%), power (164.4 mW), bench, mutants and coverage passing; setup
-0.299 ns at ss (13 of 14,314 endpoints, TNS -1.731 ns), hold +0.032 ns, and 47 slew pins at ss.

Run DF19 is the layout stage alone at commit bc7fe95 with ``ECO_GROUTE_SLEW_NS`` at the limit
itself (0.75 ns) and ``ECO_NEW_CELL_MARGIN_NS`` at 0.3 ns, in a build folder of its own (6
threads), with the extraction and final timing run after it as eco.mk does; commit 34ca19f makes
these eco.mk's settings. It sized the same five drivers as DF17 and split ``_132265_``'s four new
loads onto a buf_4::

   eco_damp: 5 new drivers over the limits on the global route sized up: eco_damp_lower_re_110 nor2_1 to nor2_8, ...
   eco_damp: 1 drivers of the base over the limits on the global route split off their new loads: _132265_ (4 new loads)
   eco_damp: 0 antenna nets after routing, 118 diodes added
   eco_damp: 0 router violations after routing
   eco_damp: 296 cells added, resized or moved, limit 300
   9_final: ss_100C_1v60 setup WNS -0.056 ns, TNS -0.056 ns
   9_final: ff_n40C_1v95 hold WNS 0.032 ns, TNS 0.000 ns

One endpoint misses, ``u_canc.g_row[7].operand_lower_q[12]`` from ``u_canc.column_tag_q[14]``
through the imaginary lower part, and 4 pins are over the slew limit at ss on two new drivers:
``eco_damp_upper_re_169/Y`` at 1.30 ns into the tree's clkbuf_16 ``place18501`` (the global
route's estimate keeps it under the limit in every run) and ``eco_damp_upper_im_198/X`` at
0.76 ns. ``make loop-reserve`` on DF19's database (LOOP_RESERVE_NS=0) passes: loop multiplier
+0.426 ns, band update +0.729 ns, previous-symbol operand +1.494 ns, window +9.739 ns. DF19 has
not been signed off, nor its views written; its other own checks were not run.

==========  =========  ===========  ==========  ===========  ====================================
Run         Commit     Cells        Setup (ns)  Slew pins    Sign-off
==========  =========  ===========  ==========  ===========  ====================================
DF11        7e197b6    300          -3.129      37           partial (slack, electrical open)
DF13        5f2314b    290          -0.354      34           whole: OPEN (slack, electrical)
DF15        8458ae8    295 (stage)  -1.135      n/a          none (layout alone)
DF16        e1e84f7    295 (stage)  -0.075      23           none (layout alone)
DF17        76adcf0    295 (stage)  -0.154      7            none (stopped in the view check)
DF18        bc7fe95    296          -0.299      47           whole: OPEN (slack, electrical)
DF19        bc7fe95*   296 (stage)  -0.056      4            none (layout alone, loop check)
==========  =========  ===========  ==========  ===========  ====================================

\* with eco.mk's settings of commit 34ca19f. Setup is the worst slack at ss_100C_1v60 in
functional mode on each run's own extraction (sign-off's figure where it ran); slew pins are
those over 0.75 ns at ss. Every timing figure rests on the SRAMs' typical-only views, so it is
an estimate.

What is left: the last endpoint (56 ps) and the two drivers' slews. Both sit on new cells, which
cost nothing against the limit when resized, so one sizing round on the routed database's own
extraction, with every cell of the base held and the moved pins routed again, is the next step;
the global route's estimate did not see ``eco_damp_upper_re_169``'s load in any run.
