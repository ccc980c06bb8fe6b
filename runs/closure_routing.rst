Closure: the tree of C9f and the global router's detours
==========================================================

These runs rebuild the current netlist from synthesis on a new build machine, with the tree
stage of commit 4e27b0e, and follow the setup loss of run D10 to the global router. Every stage
ran at 8 threads unless the table says otherwise. Figures are the flow's own estimates at
ss_100C_1v60 (setup) and ff_n40C_1v95 (hold) unless marked as extracted, and they rest on the
SRAMs' typical-only views, so they are estimates.

Placement and tree
------------------

Run P11 repeats P10 from synthesis (74,987 cells, 560,440 um2) and gave the same figures to the
last digit (setup -0.795 ns, TNS -69.3 ns, loop +2.147 / +2.144 ns), so the flow repeats on the
new machine. Its tree, run C11, is the stage of commit 4e27b0e on this netlist for the first time:

================================  ===============  ===============
Figure at ss_100C_1v60            C10              C11
================================  ===============  ===============
core_clk mean register arrival    3.666 ns         3.265 ns
core_clk arrival range            3.419 to 4.019   3.040 to 3.581
core_clk spread                   0.600 ns         0.540 ns
cfg_clk mean arrival              3.655 ns         3.228 ns
clock buffers                     685              768 (1.0% of the synthesized cells)
worst path launch / capture       3.909 / 3.286    3.260 / 2.942
shared latency (CRPR / 0.1)       1.74 ns          2.51 ns
setup WNS / TNS                   -1.320 / -163.6  -0.887 / -75.4
hold WNS ss / ff                  +0.139 / +0.051  +0.235 / +0.052
loop, from / into                 +2.466 / +2.101  +2.495 / +2.523
================================  ===============  ===============

The mean arrival now meets the architecture's 3.5 ns and cfg_clk lies 0.037 ns from core_clk.
The spread still misses 0.4 ns. The worst path (``u_canc.g_row[0].cancel_q`` to
``u_canc.lower_re_q[21]``) loses 0.318 ns to it, less the 0.251 ns of pessimism removed.

Blockages round u_sd: P11b and P11c
-----------------------------------

Run G10 had overflowed in the channel above ``u_sd`` and at its east mouth. Trial P11b kept
global placement out of that channel and out of the corridor between the ``u_sd``/``u_mf0``
column and the Gram banks by soft blockages, with a hold margin of 0.1 ns. It placed at
-1.933 ns with a loop reserve of +1.291 ns, against -0.795 ns and +2.147 ns without them, and
was stopped after placement. Its cause was not traced. Run P11c keeps the soft blockage over
the channel alone, as the channels between the other facing SRAMs already had, and leaves the
corridor and the hold margin as they were (commit 26bbc20). Its read-data registers
still stand in the channel, beside their pins, since they are moved there after global
placement. It was taken on to detailed routing as D11c (below), which did not converge, so the
blockage was taken out again (commit 2f0052f).

Global route: the stock rounds against overflow
-----------------------------------------------

Run G11 routed C11's tree database with the stage as it stood. The router's 50 rounds against
overflow left 75 tracks of overflow and setup at -12.937 ns before repair, with hold at
-0.304 ns at ff, against -0.887 ns and +0.052 ns after the tree::

   7_global_route_before_repair: ss_100C_1v60 setup WNS -12.937 ns, TNS -638.033 ns
   7_global_route_before_repair: ff_n40C_1v95 hold WNS -0.278 ns, TNS -1.035 ns

Its worst path crosses two nets of one sink each with 0.482 pF and 0.419 pF (``_097038_`` and
``_097177_``), and its launch clock arrives at 4.309 ns. A probe of the global route on the same
database (the route alone, then the guides' length against each net's half perimeter) found
3,763 nets more than 200 um longer than their box, the worst 3.9 mm (``_024805_``, box 396 um),
and the canceller's branch net ``clknet_canc_0_1`` 2.8 mm longer than its box. The overflow
lies in two places: the gcells on ``u_sd``'s north pin edge (y 420.9 to 427.8 um), where the
vertical capacity is 0 to 2 tracks, and the channel's east mouth (x 1,352 to 1,380 um,
y 427 to 545 um), where 14 to 19 horizontal tracks are one to three short. The channel is open
at its west end, so the rounds sent the nets out that way and round ``u_mf0`` and ``u_mf1``.

The same probe with fewer rounds:

=========================  ===========  ===========  ===========
Rounds against overflow    50 (stock)   10           0
=========================  ===========  ===========  ===========
setup WNS before repair    -12.937      -3.924       -3.827
hold WNS before repair     -0.304       +0.034       +0.026
congested gcells           18           58           7,785
nets > 200 um off the box  3,763        3,721        3,509
=========================  ===========  ===========  ===========

The global route stage now takes 10 rounds (``ROUTE_CONGESTION_ROUNDS``, commit e1650ec) and
leaves the last tracks of overflow to detailed routing. Run G11b is the stage with that
setting on C11's database::

   7_global_route_before_repair: ss_100C_1v60 setup WNS -1.566 ns, TNS -237.239 ns
   7_global_route: ss_100C_1v60 setup WNS -1.416 ns, TNS -78.975 ns
   7_global_route: ff_n40C_1v95 hold WNS 0.037 ns, TNS 0.000 ns
   7_global_route: ss_100C_1v60 core_clk 6898 registers, arrival mean 3.192 ns, 2.967 to 3.619 ns, spread 0.652 ns

It ended with 120 tracks of overflow (16 on met1, 32 on met2, 22 on met3, 50 on met4), one or
two tracks a gcell. Its worst path, ``u_canc.g_row[0].operand_lower_q[11]`` to
``u_canc.lower_re_q[21]``, has 12.6 ns of logic and no long net; the launch register is clocked
at 3.551 ns and the capture register at 2.902 ns, so the spread costs it 0.515 ns after the
pessimism removed. Without that the path would still miss by about 0.9 ns.

The channel kept clear
----------------------

Run P11c (the soft blockage over the channel above ``u_sd``) was taken through the tree and the
global route with 10 rounds, beside runs C11 and G11b of the same netlist without it:

=================================  ==================  ==================
Figure                             P11, C11, G11b      P11c, C11c, G11c
=================================  ==================  ==================
placed setup WNS                   -0.795              -0.764
placed loop, from / into           +2.147 / +2.144     +2.243 / +2.243
placed electrical violations       101                 8
tree setup WNS / TNS               -0.887 / -75.4      -0.674 / -6.63
tree loop, from / into             +2.495 / +2.523     +2.684 / +2.642
tree core_clk mean / spread        3.265 / 0.540       3.187 / 0.532
tree cfg_clk mean                  3.228               3.237
clock buffers                      768                 749
global route overflow              120                 0
global route setup WNS / TNS       -1.416 / -79.0      -0.652 / -20.5
global route hold ss / ff          +0.204 / +0.037     +0.249 / +0.049
global route core_clk spread       0.652               0.549
=================================  ==================  ==================

With the channel clear the global route has no overflow, and the worst path after its repair
moves from the canceller to the solver (``u_solver.dinv_q[12]`` to ``u_solver.z_re_q[0]``,
launch 3.316 ns, capture 3.209 ns).

Detailed routing of G11c (run D11c) did not converge. The first route ended its 20 passes with
5 violations, and the first antenna round (153 nets) with 9, every one a met1 short, most of
them to VGND, in a box of about 20 by 10 um in the corridor between ``u_mf0`` and ``u_gram1``
(x 1,429 to 1,449 um, y 663 to 673 um)::

   violation type: Short  srcs: net:net30984 net:VGND  bbox = (1433.5200, 668.8800) - (1433.6600, 669.3600) on Layer met1
   violation type: Short  srcs: net:net30991 net:u_canc.symbol_q\[3\]  bbox = (1448.7000, 672.6200) - (1448.8400, 672.7600) on Layer met1

The run was stopped there. The cells that the blockage kept out of the channel went into the
corridor beside it, and that spot was not looked at further: its cell density and pin access
are the next thing to read before the blockage can come back.

Detailed route of G11b
----------------------

Run D11b routed G11b, with its 120 tracks of overflow, to 0 violations in 12 passes (about
35 minutes). The antenna check then found 143 nets, and the four rounds left 16, 1, 1 and
none, so the stage ended clean after about 50 minutes more. The repair could not add a diode
to a net that had one already (GRT-0243) and the third and fourth rounds placed no diode, so
the net that they cleared was cleared by routing it again.

The ECO stage in the chain: run E11b
------------------------------------

The ECO stage was put back in the chain to the final database (commit 78fe467), with its
changed nets routed by ``global_route -infinite_cap``, as run E9 had proposed, and with the
routed database as the fallback when its check rejects the result. Its first start on D11b
stopped in the slew repair, because the stage held the clock gates, and the scan enable net
that reaches ``u_cg_canc.u_icg/SCE`` could not be buffered (RSZ-3006). The stage now holds only
the tree's buffers and keeps the gates by size (commit 6549a52). Its second start:

   eco: before the repair, ss_100C_1v60 setup WNS -1.324
   eco: before the repair, ff_n40C_1v95 hold WNS 0.030
   eco: before the repair, slew violations 124
   eco: after the hold repair, 73 added, 201 resized, 0 moved, 296 rewired, 0 removed cells
   eco: 860 nets to route again
   eco: 2 rerouted nets have guides over 20 um outside their pins' box, worst 194.8 um (net38017)

The guides now keep to their nets' boxes (85 nets in E9), but detailed routing could not
settle the overlaps that unlimited capacity left: 8,175 violations after the first pass and
still 284 after the seventeenth. The stage was stopped there, and the final stage reads the
routed database again (commit b86babe), so the ECO stage is not in the chain. It is the third
way of routing the changed nets that has failed (the incremental route in D6, the route on the
routed grid in E9, and this one).

Final database and sign-off of D11b
-----------------------------------

``make final`` on D11b (commit b86babe) extracted the routed block at ss, tt and ff::

   9_final: ss_100C_1v60 setup WNS -1.324 ns, TNS -14.714 ns
   9_final: ss_100C_1v60 hold WNS 0.188 ns, TNS 0.000 ns
   9_final: ff_n40C_1v95 hold WNS 0.030 ns, TNS 0.000 ns
   9_final: ss_100C_1v60 core_clk 6898 registers, arrival mean 3.213 ns, 2.869 to 3.609 ns, spread 0.740 ns
   9_final: ss_100C_1v60 cfg_clk 41 registers, arrival mean 3.138 ns, 3.130 to 3.148 ns, spread 0.018 ns

Every own check passed on it (``make own-checks``): scan shift, the four-state reset check, the
clock report, utilization over the L (45.9%), the SRAM read registers, and the loop reserve::

   loop: from the registers:      +2.636 ns, u_solver.decision_q[1]_reg/Q to u_solver.decision_copy_q[37]_reg/D
   loop: into the registers:      +2.616 ns, u_solver.g_band[1].g_solve.g_part[0].coefficient_q[6]_reg/Q to u_solver.decision_copy_q[37]_reg/D
   loop: band update:             +3.004 ns, u_solver.decision_copy_q[37]_reg/Q to u_solver.row_sum_re_q[53]_reg/D
   loop: window from u_sd:        +9.783 ns, u_sd.rdata[2]_reg/Q to u_canc.window_q[122]_reg/D
   loop: previous-symbol operand: +4.151 ns, u_solver.decision_copy_q[57]_reg/Q to u_canc.g_row[6].operand_lower_q[13]_reg/D

A ``signoff run --only clocks,slack,electrical,antenna`` on the final database showed that the
clocks check now passes, so its pending row was taken out before the whole run. Run W5 is
``signoff run signoff/corvo_jd.toml -j 8 --record --out build/signoff/full``, started by hand
after the own checks, as ``make signoff`` would have started it. It took about 37 minutes,
2,208 s of it in drc::

   SIGNOFF OPEN corvo_jd (not signed off): 27 passed; open: slack, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

==========  ==================================================  ==================================
Check       W4 (D10)                                            W5 (D11b)
==========  ==================================================  ==================================
slack       setup -3.591 ns, 121 endpoints; hold -0.036 ns      setup -1.324 ns, 64 endpoints,
                                                                TNS -14.71 ns; hold +0.031 ns
electrical  68 slew pins, worst 0.839 ns                        124 slew pins, worst 1.163 ns
clocks      port registers spread over 0.524 ns (fail)          pass
power       162.4 mW                                            164.0 mW
ir          0.08% on each rail                                  0.10% VPWR, 0.19% VGND
==========  ==================================================  ==================================

Every other check passes, as in W4 (drc with density not checked, lvs with the SRAMs as black
boxes). Of the 124 slew pins, 64 are antenna diode pins that the detailed route stage's four
rounds added after the global route stage's last slew repair, 8 are the inputs of the
``clkbuf_core4_0_*`` buffers on one tree branch net (0.79 ns), and the worst is ``wire36038/A``
(1.163 ns).

What was not done
-----------------

* The setup miss was not closed. Its paths hold about 12.6 ns of logic, so the tree's spread
  (0.740 ns routed, target 0.4) and the logic depth of the canceller's multiply-accumulate both
  have to move. The post-route ECO, which was to repair what is left, is not in the chain.
* The slew pins on the diodes were not repaired after the antenna rounds, and the branch net
  of ``clkbuf_core4_0_*`` was not split.
* The corridor beside ``u_mf0`` where D11c kept 9 shorts was not read, so the channel's
  blockage, which gave the best global route so far, is not in the flow.
