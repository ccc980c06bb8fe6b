Closure: the ECO stage on the routed block
==========================================

These runs take the ECO stage (``make eco``) on the routed database of run D11b
(runs/closure_routing.rst) into the chain to the final database. The stage reads the block's
own extraction at ss_100C_1v60 and ff_n40C_1v95, repairs on it, routes the block again and is
judged on a second extraction. Every stage ran at 8 threads. Timing figures rest on the SRAMs'
typical-only views, so they are estimates.

What stopped the repair in run E11b
-----------------------------------

Three findings came from the repair's own log of E11b and from the paths of D11b's final
database:

* The loop's budget was set with ``set_max_delay -to`` the decision registers, so it also held
  their SCE pins. With ``scan_en`` free for the hold repair, the scan enable tree to
  ``u_solver.decision_copy_q[28]_reg/SCE`` became the repair's worst path (-0.952 ns) and took
  its iterations. The budget now ends at the D pins only. The same line stands in the
  placement, tree and global route stages, which were not run again.
* Every failing path of D11b starts at a register whose own inputs have 3.9 ns or more to
  spare. The canceller's operand registers are clocked at 3.63 ns through ``clkbuf_canc_0``,
  which drives 0.41 pF at a slew of 0.62 ns (0.70 ns of delay), and the result registers at
  3.33 ns.
* Detailed routing of the changed nets among the block's fixed wires did not settle (284
  violations after 17 passes in E11b).

The stage therefore does three new things. It clocks earlier every branch of the tree whose
registers all keep 1 ns of setup slack at their D pins and of which one launches a failing
path, by hanging the branch's buffer one level higher (``ECO_SKEW_SLACK_NS``). Branches below
a clock gate are moved only under the gate. It takes up every wire after the repair, so that
the whole block is routed again from its guides, as in the detail route stage. And nets that
this route leaves with violations are routed again on their own (``flow/eco_clean.tcl``)
before the antenna rounds.

On D11b twelve branches moved, among them ``clkbuf_canc_0_1`` onto the canceller gate's output
(the operand registers from 3.633 ns to 2.688 ns) and ``clkbuf_mac_4_3`` onto ``mac_clk``::

   eco: clkbuf_canc_0_1 moved up to canc_clk, D slack at least 3.893 ns, Q slack -1.324 ns
   eco: clkbuf_canc_1_1_0 moved up to clknet_canc_1, D slack at least 1.735 ns, Q slack -1.226 ns
   eco: 12 branches clocked one level earlier

Run E12
-------

E12 (commit 9c4521d) routed the changed nets with unlimited global capacity, as E11b had. The
repair reached -0.188 ns at ss on its estimate, with 126 cells added and 170 resized, and the
hold repair took 76 buffers for the paths that the earlier clocks shortened. The setup repair's
worst endpoint was now ``u_cg_loader.u_icg/SCE`` (-0.661 ns), again the scan enable tree, and
its buffering pass stopped at its cap of 184 iterations.

The full detailed route did not converge. It went from 46,277 violations to 334 after 12
passes, against 30 for D11b at that pass, and the 334 were shorts, most of them against
``u_mf0`` and ``u_mf1`` on met1 to met3, where guides routed with unlimited capacity crossed the
SRAMs::

   violation type: Short
   	srcs: inst:u_mf0.u_macro net:clknet_canc_0
   	bbox = (879.5900, 545.0600) - (879.9100, 545.3200) on Layer met1

The run was stopped there.

Run E13
-------

E13 (commits f0afb3a to d67c0db) holds ``scan_en`` at 0 for the setup repair, lets the repair
size registers (every net is routed again anyway), gives the buffering pass half of the room
left, and routes the changed nets on the global route's own grid with its 10 rounds against
overflow, from an incremental route started before the edits::

   eco: after sizing for setup, 14 added, 164 resized, 0 moved, 176 rewired, 0 removed cells
   eco: after buffering for setup, 38 added, 178 resized, 0 moved, 202 rewired, 0 removed cells
   8_eco_repair: ss_100C_1v60 setup WNS -0.193 ns, TNS -0.303 ns
   8_eco_repair: ff_n40C_1v95 hold WNS 0.051 ns, TNS 0.000 ns
   eco: after the hold repair, 114 added, 178 resized, 0 moved, 269 rewired, 0 removed cells
   eco: 901 nets to route again
   eco: 63 rerouted nets have guides over 20 um outside their pins' box, worst 809.9 um (net38023)

The buffering pass ended by itself after 148 iterations, with three endpoints left on the
canceller's ``lower_re_q[21]`` and ``next_re_q[21]``. The full detailed route followed D11b's
course (43,135, 23,567, 21,540, 3,952, 750 and so on) but kept 31 violations to the end of
its 20 passes, every one on ``clknet_canc_2``, whose guide ran over ``u_gram1``. That net
carries three of the moved branches, about 800 um from its driver. Routed again on its own by
``flow/eco_clean.tcl``, globally with the stock rounds on the grid that the other wires leave,
it cleared in three passes::

   eco clean: 31 router violations on 1 signal nets
   eco clean: routing clknet_canc_2 again
   [INFO DRT-0199]   Number of violations = 0.

E13 was first run with the antenna rounds at the end of ``flow/eco.tcl``. Its first antenna
round ran all 20 passes with the 31 violations in, so the run was stopped there, the script was
split after the full route (commit d67c0db), and ``flow/eco_clean.tcl`` and the rest of the make
rule were run on E13's ``8_eco_1_route.odb``. The router's report of the 20th pass and the
figures file were put back by hand for that start, because the stopped antenna round had
overwritten them.

E13's clean route then went on to the antenna rounds: the first found 77 nets, added 121
diodes and routed to 0 violations, leaving 6 nets; the second had added 8 diodes when the
build machine was replaced and every run on it ended. No extracted figure of E13's routed
result exists. The whole chain was started again from synthesis on the new machine.

Run E14
-------

E14 (commit a8c25a2) is the whole chain again from synthesis on the new build machine. Every
stage up to the routed database repeated the earlier machine's figures exactly (placement loop
slack +2.147 / +2.144 ns as P11, tree figures as C11, global route -1.416 / -78.975 ns as
G11b, the detailed route's antenna rounds 143, 16, 1, 1 and none nets as D11b), so the ECO
stage starts from D11b's own database.

Two changes came into the ECO stage before it. The loop's budget on the decision registers is
now set before the clock moves, so that no branch with a decision register is clocked earlier
or later at the cost of the loop's reserve, which D11b holds with only 0.116 ns to spare on the
paths into the registers. And the stage now also clocks later, by one delay buffer
(``CTS_DELAY_BUFFER``) ahead of its own buffer, each core_clk branch that captures a failing
path where all of its registers keep ``ECO_SKEW_SLACK_NS`` at their Q pins::

   eco: 12 branches clocked one level earlier
   eco: clkbuf_canc_2_0_1_0 delayed on eco_clock_delay_net_338010, D slack -0.439 ns, Q slack at least 1.699 ns
   eco: 7 branches clocked one buffer later
   eco: after the slew repair, 21 added, 86 resized, 0 moved, 93 rewired, 0 removed cells
   eco: after buffering for setup, 47 added, 140 resized, 0 moved, 185 rewired, 0 removed cells
   8_eco_repair: ss_100C_1v60 setup WNS -0.193 ns, TNS -0.303 ns
   8_eco_repair: ff_n40C_1v95 hold WNS 0.051 ns, TNS 0.000 ns
   eco: after the hold repair, 136 added, 140 resized, 0 moved, 267 rewired, 0 removed cells

The repair ended at E13's figures. The worst endpoints after the clock moves were those of
E13 (``u_canc.lower_re_q[21]`` -0.877 ns, ``next_re_q[21]`` -0.794 ns), and their branch
(``clknet_canc_1_1_2_1``, 14 registers) was not delayed, because ``lower_re_q[21]`` itself
launches a path with 0.344 ns to spare (to ``u_solver.head_sum_re_q[20]``, on D11b's
extraction), as do ``lower_re_q[16]`` (0.439 ns) and ``lower_re_q[15]`` (0.541 ns).
``next_re_q[21]`` launches with 8.125 ns to spare.

The full route went from 43,267 violations to 52 after its 20 passes, on three signal nets
(``net16957``, ``net38027`` and ``clknet_canc_3``). ``flow/eco_clean.tcl`` routed them again
to 0 violations, and its antenna rounds found 78, 5, 1 and no nets (128, 6 and a few diodes)
and ended with 0 router violations. The stage took 1 hour 36 minutes. Its check then compared
the extracted figures and rejected the result::

   eco: figure                            before      after
   eco: ss_100C_1v60 setup WNS            -1.324     -3.141
   eco: ss_100C_1v60 setup TNS           -14.714   -310.354
   eco: ss_100C_1v60 hold WNS              0.188     -3.067
   eco: ff_n40C_1v95 hold WNS              0.030     -0.956
   eco: slew violations                      124        138
   eco: capacitance violations                 0          2
   eco: 276 cells changed, 0 router violations
   eco: rejected, the ECO left the block worse than it was routed: ...

The final stage therefore took the routed database, and the final figures are D11b's.

Why the clock moves failed
--------------------------

The extracted clock path to a canceller register behind the canceller's clock gate shows the
cost of the moves. The gate's output net ``canc_clk`` now carries 0.486 pF at a slew of
2.179 ns, and the delay buffer that feeds ``clknet_canc_2`` carries 0.337 pF, so the gate's
registers are clocked at about 6.4 ns against 3.2 ns before::

   5    0.486    2.179    1.805    2.842 ^ u_cg_canc.u_icg/GCLK (sky130_fd_sc_hd__sdlclkp_4)
   2    0.337    1.533    2.036    4.879 ^ clkdelay_core_clk36557/X (sky130_fd_sc_hd__clkbuf_4)

A buffer that is hung one level higher keeps its place, so the higher net must reach it:
``clkbuf_canc_0_1`` stands at (1326, 463) um and the gate at (1466, 850) um, about 530 um
apart. The repair never saw that wire. On D11b's database with its extraction, moving
``clkbuf_canc_0_1`` onto ``canc_clk`` as the stage does left the net's wire capacitance at
0.003 pF (0.011 pF before the move) and the gate's output slew and arrival unchanged, while the
moved branch gained 0.945 ns. The estimate that the stage sets for changed nets does not
replace the extracted parasitics of a net that only gains a load. The early-clock gains of
E12, E13 and E14 were therefore figures of the repair's timing only, and the hold repair
balanced paths against clock arrivals that the route did not give.

The next run must time each clock move with the wire that it adds: estimate the changed clock
nets again from placement after the moves, and move a branch only where its buffer lies within
a short distance of the higher net's other pins, or put a new buffer there instead. Per
register, the late clock can still serve ``next_re_q[21]`` (8.125 ns to spare at its Q pin);
``lower_re_q[21]`` has 0.344 ns, so its own input path must be made faster.

=============================  ============  ============================
Figure                         D11b          E14 (rejected)
=============================  ============  ============================
setup WNS / TNS at ss (ns)     -1.324 / -14.71  -3.141 / -310.4
hold WNS at ss / ff (ns)       +0.188 / +0.030  -3.067 / -0.956
slew / capacitance violations  124 / 0       138 / 2
cells changed                  n/a           276 (limit 750)
router violations              0             0
antenna nets                   0             0
=============================  ============  ============================

Both columns are extracted at ss_100C_1v60 and ff_n40C_1v95 by the stage's own STA. They rest
on the SRAMs' typical-only views, so they are estimates.

Sign-off of D14: run W6
-----------------------

``make signoff SIGNOFF_FLAGS=--record`` went on from the rejected ECO to the final stage, the
own checks and the whole sign-off run. Every own check passed on D14's final database (scan
shift 40 of 40, the four-state reset check, the clock report, utilization over the L, the SRAM
read registers), and the loop reserve gave D11b's figures (+2.636 ns from the registers,
+2.616 ns into them). The sign-off run took 45 minutes, 2,636 s of it in drc::

   OPEN  electrical   15 of 19 items passed, 397 s
           fail slew/func/ss_100C_1v60: 124 pins over; worst wire36038/A 1.163 ns (at most 0.75)
   OPEN  slack        41 of 42 items passed, 400 s
           fail setup/func/ss_100C_1v60: -1.3239 ns (at least 0), u_canc.g_row[0].operand_lower_q[11]_reg/Q to u_canc.lower_re_q[21]_reg/D; 64 of 14307 endpoints miss, by 14.71 ns in all
   SIGNOFF OPEN corvo_jd (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

These are W5's results on the same layout.

Useful skew on single registers: run E15
----------------------------------------

E14 showed that a clock net is timed with no wire once it changes: after the extraction is
read, ``est::estimate_parasitic_net`` on ``canc_clk`` gave 0 fF of wire, against 0.011 pF
extracted. The stage therefore no longer moves whole branches. ``flow/eco_skew.tcl`` moves
single registers by short stubs, so that every net they join keeps parasitics close to its
extracted ones:

* A register that launches a failing path, and keeps ``ECO_SKEW_SLACK_NS`` (0.3 ns) at its D
  pin after the move, is moved onto the input net of its own leaf buffer, when a pin of that
  net lies within ``ECO_SKEW_REACH_UM`` (40 um) and has a slew of at most ``ECO_SKEW_SLEW_NS``
  (0.2 ns at ss, which keeps the clock pin under the 0.15 ns limit at tt). It is then clocked
  one leaf buffer earlier, about 0.3 ns at ss. Registers behind a clock gate stay behind it.
* A register that captures a failing path, and keeps 0.3 ns at its Q pin after a delay of up
  to ``ECO_SKEW_DELAY_NS`` (0.22 ns), gets a ``sky130_fd_sc_hd__clkbuf_1`` ahead of its clock
  pin (0.15 to 0.21 ns at ss). Where its own paths leave too little slack, the registers that
  capture those paths are delayed first. At most six cells stand ahead of one register, and
  the step runs eight rounds.

On D14's extraction the step took the worst slack from -1.324 ns to -0.647 ns in eight rounds
(the printed figure of a round can come before a full timing update, so round 2 printed
-9.941 ns), with 193 registers clocked earlier and 109 later behind 201 delay cells. The
setup repair then reached +0.001 ns on the stage's own figures::

   eco: 193 registers clocked earlier, 109 clocked later
   8_eco_repair: ss_100C_1v60 setup WNS 0.001 ns, TNS 0.000 ns
   8_eco_repair: ff_n40C_1v95 hold WNS 0.051 ns, TNS 0.000 ns

The full route left one violation, and ``flow/eco_clean.tcl`` left five after its four antenna
rounds (116, 11, 2 and 1 nets), all one met1 short of ``net16957`` to the VGND rail at
(1440.42, 674.32) um. The same net had failed in E14. Routed alone, that two-pin net kept
crossing the rail, because its neighbours' wires stood in its way. The check rejected the run
on the router's violations alone.

``flow/eco_clear.tcl`` now follows ``flow/eco_clean.tcl``. It takes the wires off every signal
net of the cells within 5 um of each violation left (26 nets here) and routes them again, and
it stops the stage when the report has violations but no box. On E15's routed database it
ended with 0 violations and 0 antenna nets. The new step ran once, by hand, on that database,
followed by the recipe's extraction and check, and the stage's stamp was then written from the
committed scripts. ``make`` runs the same steps in that order.

=============================  ================  ================
Figure                         D14               E15 (accepted)
=============================  ================  ================
setup WNS / TNS at ss (ns)     -1.324 / -14.71   -0.388 / -2.585
hold WNS at ss / ff (ns)       +0.188 / +0.030   +0.273 / +0.045
slew / capacitance violations  124 / 0           122 / 0
cells changed                  n/a               351 (limit 750)
router violations              0                 0
antenna nets                   0                 0
=============================  ================  ================

Both columns are extracted at ss_100C_1v60 and ff_n40C_1v95 by the stage's own STA and rest
on the SRAMs' typical-only views, so they are estimates. The 351 changed cells count the delay
cells and the repair's cells; the 193 registers moved to another clock net are counted as
rewired, not changed.

What the extraction shows
-------------------------

The worst path is still ``operand_lower_q[11]`` to ``lower_re_q[21]``. Its launch clock came
to 3.460 ns (3.633 ns in D14, 3.336 ns in the stage's estimate), so the move gained 0.17 ns
where 0.30 ns was estimated, and the moved register's clock pin has a slew of 0.346 ns at ss.
The stub was timed with no wire, as foreseen, and its own wire was longer than the 19 um to the
nearest pin. The capture clock came to 3.874 ns (3.013 ns before), and the data path lost
about 0.1 ns against the estimate.

Of the 122 slew pins, 82 are antenna diodes, 8 are on the tree branch that feeds
``clkbuf_core4_0_*``, and the worst are on nets that the ECO's own slew repair made. For
example ``net38218``, driven by the new ``wire38236`` (buf_16), got a global route 744 um
outside its pins' box and reaches ``place26325/A`` at 1.55 ns. ``net38215`` and ``net38211``,
driven by new buffers too, carry 11 diodes each and reach 1.23 ns and 0.98 ns. The incremental
global route thus still detours new nets (57 nets over 20 um outside their box), and the
antenna rounds then hang diodes on the long wires. Those nets must be estimated from their
global routes and repaired before the detailed route, or their buffers placed where the grid
has room.

Not done in E15: the move's limit on slew is read at the nearest existing pin of the net, not at
the register, so a moved register's clock pin can exceed ``ECO_SKEW_SLEW_NS`` once routed.

Sign-off of E15: run W7
-----------------------

``make signoff SIGNOFF_FLAGS=--record`` (commit 74a4afa) took E15 through the final stage, the
own checks and the whole sign-off run. Every own check passed, and the loop reserve rose to
+2.887 ns from and into the decision registers (band update +3.145 ns, window +9.758 ns,
previous-symbol operand +3.929 ns). Sign-off confirmed the stage's extracted setup figure and
found a new failure in the clock check::

   OPEN  slack        41 of 42 items passed
           fail setup/func/ss_100C_1v60: -0.38849 ns (at least 0), u_canc.g_row[0].operand_lower_q[11]_reg/Q to u_canc.lower_re_q[21]_reg/D; 18 of 14307 endpoints miss, by 2.585 ns in all
   OPEN  electrical   15 of 19 items passed
           fail slew/func/ss_100C_1v60: 122 pins over; worst place26325/A 1.547 ns (at most 0.75)
           fail slew/func/tt_025C_1v80: 15 pins over; worst place26325/A 1.069 ns (at most 0.75)
   FAIL  clocks       14 of 16 items passed
           fail slew/func/tt_025C_1v80: 227.36 ps (at most 150), u_canc.g_row[0].operand_lower_q[2]_reg/CLK; 40 of 6939 pins over

The run took 52 minutes, 2,604 s of it in drc, and ended::

   SIGNOFF FAIL corvo_jd (not signed off): 26 passed; failed: clocks; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

All 40 pins belong to registers that the skew step moved onto a leaf buffer's input net. The
step read the slew at the net's nearest existing pin (0.152 ns at ss for
``clknet_canc_0_1_1``), but the routed stub and the extra load gave up to 0.349 ns at ss on the
moved clock pins. The ECO check therefore now counts register clock pins over 0.217 ns at ss,
the tt limit times the ss to tt ratio of 1.45 seen on those pins (``ECO_CLOCK_PIN_SLEW_NS``),
and rejects an ECO that has any. Run again on E15's extraction, it counted 52 and rejected E15.
On D14's extraction it counts none (worst ``u_canc.sd_wdata_q[12]_reg/CLK``, 0.182 ns). The
final database is thus D14's routed one again, whose sign-off is W6.

The useful skew step must choose its moves with the clock pin's own slew. A move onto a
leaf's input net should be timed with the stub's wire (for example by a ``set_load`` on the
net for the stub's capacitance), or the register should get its own early buffer on that net.
Hanging registers on nets that drive only buffers also loads the trunk of the tree, which a
limit per net must bound.

Clock pin slew of the moved registers: run E16
----------------------------------------------

W7 showed that all 40 clock pins over the limit hung on one net, ``clknet_canc_0_1_1``, which
had taken 40 moved registers. Nets that took 12 to 19 stayed at or below 0.148 ns at tt. The
skew step of commit c80a022 therefore keeps, as a load of its own (``set_load``), the extracted
wire capacitance of each clock net that it changes, plus the stubs at the tree's per-length
value, and it undoes a move whose register clock pin then passes ``ECO_SKEW_SLEW_NS`` (0.2 ns)
at ss. At most ``ECO_SKEW_NET_MOVES`` (10) registers join one net, and the worst launch slack
goes first. On D14's extraction, the same step without the two limits put
``u_canc.digits_q[0]_reg/CLK`` at 0.412 ns (0.349 ns routed in E15), so the lumped load sees
the effect.

E16 is ``make signoff SIGNOFF_FLAGS=--record`` at commit c80a022, stopped after the ECO stage's
check. The skew step moved 110 registers earlier and delayed 125, refused 45 moves on slew, and
ended with the worst register clock pin at 0.198 ns at ss. The repair then read -0.141 ns on
its estimate. Once routed and extracted, the check found no clock pin over 0.217 ns at ss
(worst ``coefficient_q[3]`` of ``u_solver``, 0.192 ns), so the clock fix holds. Setup, though,
fell to -17.95 ns::

   eco: 86 rerouted nets have guides over 20 um outside their pins' box, worst 870.9 um (_035088_)
   eco: ss_100C_1v60 setup WNS            -1.324    -17.950
   eco: slew violations                      124        119
   eco: capacitance violations                 0          5
   eco: 0 register clock pins over 0.217 ns at ss_100C_1v60, worst u_solver.g_band[1].g_solve.g_part[1].coefficient_q[3]_reg/CLK 0.192 ns
   eco: rejected, the ECO left the block worse than it was routed: ss_100C_1v60 setup WNS, ss_100C_1v60 setup TNS, capacitance violations

The worst path runs from ``u_canc.g_row[0].operand_lower_q[13]`` to ``lower_re_q[21]``, as in
D14, but its register now drives 0.827 pF and the next gate, ``_096748_`` (a22oi_2), 0.882 pF,
which takes 10.9 ns and leaves 16.8 ns of slew at ``_096749_/A``. Nets of that load are
millimetres of wire. The incremental global route of the 960 changed nets detoured 86 of them
round the congested grid, as in E15 (57 nets) but further, and the detailed route followed the
guides. The stage's check rejected E16, and the final
database stayed D14's.

=============================  ================  ================  ================
Figure                         D14               E15               E16 (rejected)
=============================  ================  ================  ================
setup WNS at ss (ns)           -1.324            -0.388            -17.95
repair's own estimate (ns)     n/a               +0.001            -0.141
clock pins over 0.217 ns, ss   0                 52                0
slew / capacitance violations  124 / 0           122 / 0           119 / 5
changed nets detoured > 20 um  n/a               57                86
cells changed                  n/a               351               444
=============================  ================  ================  ================

The figures are the stage's own extracted STA and rest on the SRAMs' typical-only views, so
they are estimates. Commit e13c5af routes every net globally again after the repair, as the
global route stage does, in place of the incremental route.

Every net routed globally again: run E17
----------------------------------------

Commit e13c5af drops the incremental global route of the ECO stage. After the repair, every net
is routed globally from scratch with the route stage's layer adjustments and its ten rounds
against overflow, as in the global route stage, and the detailed route then takes up every wire
and routes the block from the new guides, as before. E17 is ``make signoff
SIGNOFF_FLAGS=--record`` at that commit. Its skew step and repair repeat E16's exactly (110
registers earlier, 125 later, 45 moves refused, 444 cells changed, -0.141 ns on the repair's
estimate), so the route alone differs::

   eco: 61 rerouted nets have guides over 20 um outside their pins' box, worst 377.9 um (net38264)
   eco: 0 router violations after routing
   eco clean: 0 antenna nets after routing

The check accepted the result, and the final stage took it::

   eco: figure                            before      after
   eco: ss_100C_1v60 setup WNS            -1.324     -0.364
   eco: ss_100C_1v60 setup TNS           -14.714     -1.037
   eco: ss_100C_1v60 hold WNS              0.188      0.208
   eco: ff_n40C_1v95 hold WNS              0.030      0.035
   eco: slew violations                      124         97
   eco: capacitance violations                 0          0
   eco: antenna nets                           0          0
   eco: 444 cells changed, 0 router violations
   eco: 0 register clock pins over 0.217 ns at ss_100C_1v60, worst u_canc.digits_q[0]_reg/CLK 0.192 ns
   eco: accepted, no figure worse than before the ECO

=============================  ================  ================  ================
Figure                         D14               E16 (rejected)    E17 (accepted)
=============================  ================  ================  ================
setup WNS / TNS at ss (ns)     -1.324 / -14.71   -17.95 / -645.1   -0.364 / -1.037
hold WNS at ss / ff (ns)       +0.188 / +0.030   +0.193 / +0.029   +0.208 / +0.035
clock pins over 0.217 ns, ss   0                 0                 0
slew / capacitance violations  124 / 0           119 / 5           97 / 0
changed nets detoured > 20 um  n/a               86 (871 um)       61 (378 um)
router violations              0                 0                 0
=============================  ================  ================  ================

The figures are the stage's own extracted STA and rest on the SRAMs' typical-only views, so
they are estimates. The extracted setup came out 0.22 ns below the repair's estimate, where
E15's came out 0.39 ns below it.

Sign-off of E17: run W8
-----------------------

``make signoff SIGNOFF_FLAGS=--record`` (commit e13c5af) took E17 through the final stage, the
own checks and the whole sign-off run. Every own check passed; the loop reserve is +2.882 ns
from and into the decision registers (band update +3.104 ns, window +9.740 ns, previous-symbol
operand +3.962 ns). Sign-off confirmed the stage's figures, and the clocks check now passes
(worst register clock pin 121 ps at tt against 150)::

   OPEN  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 97 pins over; worst wire36038/A 1.044 ns (at most 0.75), place20194/A 1.023 ns (at most 0.75)
   OPEN  slack        41 of 42 items passed
           fail setup/func/ss_100C_1v60: -0.36359 ns (at least 0), u_canc.digits_q[1]_reg/Q to u_canc.lower_re_q[21]_reg/D; 11 of 14307 endpoints miss, by 1.037 ns in all
   PASS  clocks       16 of 16 items passed
   SIGNOFF OPEN corvo_jd (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The run took 45 minutes, 2,629 s of it in drc. Power is 164.3 mW at tt on the workload, and the
static drop 0.101% on VPWR (1.83 mV) and 0.188% on VGND (3.38 mV), all estimates. Of the 97
slew pins, 71 are antenna diodes. ``make views`` then wrote the base revision's views from E17's
final database (run V2), and the view check read func setup -0.364 ns and hold +0.207 ns at ss
and +0.038 ns at ff.

=============================  ================  ================
Figure                         W6 (D14)          W8 (E17)
=============================  ================  ================
setup WNS / TNS at ss (ns)     -1.324 / -14.71   -0.364 / -1.037
failing endpoints              64                11
hold WNS at ff (ns)            +0.031            +0.035
slew pins over 0.75 ns at ss   124               97
worst register clock pin, tt   n/a (passes)      121 ps
loop reserve (ns)              +2.616            +2.882
power at tt (mW)               164.0             164.3
=============================  ================  ================
