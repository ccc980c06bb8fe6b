Closure: a third ECO round with useful skew on extracted wire
==============================================================

Run E20 (runs/closure_round2.rst) left setup at -0.089 ns on two canceller endpoints and 14 slew
pins on two nets. The third round (``make eco3``) runs the second round's script, now
flow/eco_round.tcl for both rounds, on E20's database and its own extraction, and is cleaned,
extracted and judged by the same scripts. The final stage reads 8_eco3.odb. Every run took 8
threads. Timing figures rest on the SRAMs' typical-only views, so they are estimates.

What E20 left
-------------

The two failing endpoints are ``u_canc.lower_re_q[21]_reg`` (-0.086 ns) and
``u_canc.upper_re_q[17]_reg`` (-0.089 ns), both at the end of the canceller's 12.6 ns
multiply-accumulate from ``u_canc.digits_q``. A probe on E20's database and extraction read
0.444 ns and 0.572 ns of slack at their Q pins, and hold slack of +0.397 ns and +0.431 ns at
their D pins at ss.

Twelve of the 14 slew pins sit on ``net38332``: the buf_16 ``wire38350`` at (1117, 510) um drives
``place20194`` at (1470, 1067) um and the 11 antenna diodes beside it through 0.33 pF of wire,
and the far end sees 0.976 ns. The slew repair judges such a net from placement, which reads it
short, and its driver is the largest buffer already. The other two sit on ``_013986_``, where
the nor2b_1 ``_074063_`` drives the xnor2_4 that round 2 sized (0.83 ns).

Run E21: sizing to a margin, rejected
-------------------------------------

The first version of the round (commit 8d56bbc) gave a signal net driven by a buf_12 or buf_16
with a load over 0.7 ns a buf_16 halfway to its loads, as round 2 does for clock nets, sized the
setup paths to a margin of 0.1 ns as round 2 did, and repaired slew again after the sizing::

   eco round 3: net38332 at 0.976 ns repeated, 1 loads, 11 antenna diodes taken off
   eco round 3: after sizing for setup, 37 cells added, resized or moved
   8_eco3_repair: ss_100C_1v60 setup WNS 0.014 ns, TNS 0.000 ns
   eco round 3: 114 nets to route again
   eco round 3: 4 router violations after routing
   eco: ss_100C_1v60 setup WNS            -0.089     -0.110
   eco: slew violations                       14          4
   eco: capacitance violations                 0          1
   eco: rejected, the ECO left the block worse than it was routed: ss_100C_1v60 setup WNS, ss_100C_1v60 setup TNS, capacitance violations

The sizing reached +0.014 ns on the estimate, and the 114 nets that it changed came out at
-0.110 ns once routed, on the same kind of canceller path. The clean step then routed the 6 nets
that the detailed route had left with 4 violations, globally with the stock rounds against
overflow, and gave those two- and three-pin nets 13,931 um of wire: ``wire34621/A`` reached
2.76 ns and ``wire34622/X`` 0.46 pF, and ``net38332``'s new repeater 1.46 ns.

Run E22: useful skew on single registers, accepted
--------------------------------------------------

The round now changes as little as the failing paths need (commits 754e4f5 and 76e4967):

- The first round's skew step (flow/eco_skew.tcl) runs on the extracted database, before the
  clock tree is held. A register that captures a failing path gets a delay cell of its own
  ahead of its clock pin, and one that launches it moves to its leaf buffer's input net. The
  delayed register keeps 0.15 ns at its Q pin, half the first round's margin, since the round
  acts on extracted wire. At 0.3 ns the step refused ``lower_re_q[21]``, and a first start with
  that margin was stopped before routing.
- Sizing for setup has no margin, so it acts only where a path still fails.
- A signal net is repeated only over the slew limit of 0.75 ns.
- The clean and clear steps route the nets that the detailed route leaves in their own guides,
  with no new global route.

The round's lines::

   eco round 3: net38332 at 0.976 ns repeated, 1 loads, 11 antenna diodes taken off
   eco: u_canc.digits_q[21]_reg moved from clknet_canc_0_1_1_1 to clknet_canc_0_1_1, 0.335 ns earlier, stub 11 um, D slack 10.223 ns before, clock slew 0.200 ns
   eco: u_canc.lower_re_q[21]_reg delayed by 0.166 ns, Q slack 0.444 ns before
   eco: u_canc.upper_re_q[17]_reg delayed by 0.153 ns, Q slack 0.572 ns before
   [INFO RSZ-0034] Found 8 slew violations.
   [INFO RSZ-0098] No setup violations found
   8_eco3_repair: ss_100C_1v60 setup WNS 0.029 ns, TNS 0.000 ns
   eco round 3: 28 nets to route again
   eco round 3: 0 rerouted nets have guides over 20 um outside their pins' box, worst 6.5 um (clknet_canc_0_1_1)
   eco round 3: 0 router violations after routing
   eco: ss_100C_1v60 setup WNS            -0.089      0.027
   eco: ss_100C_1v60 setup TNS            -0.175      0.000
   eco: ss_100C_1v60 hold WNS              0.206      0.206
   eco: ff_n40C_1v95 hold WNS              0.034      0.034
   eco: slew violations                       14          0
   eco: capacitance violations                 0          0
   eco: antenna nets                           0          0
   eco: 18 cells changed, 0 router violations
   eco: 0 register clock pins over 0.217 ns at ss_100C_1v60, worst u_canc.digits_q[0]_reg/CLK 0.195 ns
   eco: accepted, no figure worse than before the ECO

A comparison of the two databases by instance gives 4 cells added (the two delay cells, the
repeater and one slew repair buffer), 3 resized (``_074063_`` to nor2b_2, ``_097459_`` and
``_104990_``), none moved, and net38332's 11 antenna diodes removed. The round's count of 18 also
takes in 11 diodes that were renamed into the gaps in the diodes' numbering, and the antenna
round added one diode.

=============================  ================  ================  ================
Figure                         E20               E21 (rejected)    E22 (accepted)
=============================  ================  ================  ================
setup WNS / TNS at ss (ns)     -0.089 / -0.175   -0.110 / -0.272   +0.027 / 0
hold WNS at ss / ff (ns)       +0.206 / +0.034   +0.206 / +0.034   +0.206 / +0.034
slew / capacitance violations  14 / 0            4 / 1             0 / 0
nets routed again              n/a               114               28
router violations              0                 0                 0
=============================  ================  ================  ================

Rounds 1 and 2 keep their behaviour: the new steps run only under round 3's settings, and the
defaults of flow/eco_skew.tcl, flow/eco_clean.tcl and flow/eco_clear.tcl are the former code.
Their stamps were therefore brought up to date without running those rounds again, so E22
starts from E20's database as it was built.
