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

This did not hold for round 2. Run R1 (runs/release.rst), ``make signoff`` on a clean checkout
of 049f0d1, repeated round 1's figures but not round 2's: its round 2 changed 107 cells and left
-0.113 ns, where E20 changed 59 and left -0.089 ns. W10's database therefore cannot be rebuilt
from the committed files; R1's final database is the one that make rebuilds.

Sign-off of E22: run W10
------------------------

``make signoff-base SIGNOFF_FLAGS=--record NUM_THREADS=8`` (commit 76e4967, with the base's rows
taken out of signoff/pending) took E22's 8_eco3.odb through the final stage, the own checks and
the whole sign-off run. A first start with the rows still listed was stopped once slack and
electrical reported that nothing failed under them. Every own check passed. The loop reserve is
+2.919 ns from and into the decision registers (band update +3.103 ns, window +9.740 ns,
previous-symbol operand +3.937 ns)::

   PASS  electrical   19 of 19 items passed, 429 s
   PASS  slack        42 of 42 items passed, 449 s
   PASS  clocks       16 of 16 items passed, 622 s
   PASS  power        4 of 4 items passed, 623 s
   PASS  ir           2 of 2 items passed, 806 s
   PASS  lvs          11 of 11 items passed, 1399 s
   PASS  drc          3 of 3 items passed, 2614 s
   SIGNOFF PASS corvo_jd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path is ``u_canc.digits_q[22]_reg`` to ``u_canc.upper_re_q[19]_reg`` at
+0.027 ns, hold +0.035 ns at ff (``prm_tdata[31]`` to ``u_loader.write_data[31]_reg``), the
worst register clock pin 123.4 ps at tt, the power 164.3 mW at tt on the workload, and the
static drop 0.084% on VPWR (1.51 mV) and 0.167% on VGND (3.00 mV), all estimates. The lvs and
drc checks treat the SRAMs as black boxes, and drc does not check density.

=============================  ================  ================
Figure                         W9 (E20)          W10 (E22)
=============================  ================  ================
setup WNS / TNS at ss (ns)     -0.089 / -0.175   +0.027 / 0
failing endpoints              2                 0
hold WNS at ff (ns)            +0.035            +0.035
slew pins over 0.75 ns at ss   14                0
worst register clock pin, tt   121.5 ps          123.4 ps
loop reserve (ns)              +2.919            +2.919
power at tt (mW)               164.3             164.3
static drop VPWR / VGND        0.084% / 0.167%   0.084% / 0.167%
verdict                        SIGNOFF OPEN      SIGNOFF PASS
=============================  ================  ================

W10 ran on the database that the chain built step by step (D14, then the rounds E17, E20 and
E22), with the stamps of rounds 1 and 2 brought up to date as described above. A whole
``make signoff`` from a clean checkout has not been run on this commit.

``make views`` then wrote the base revision's views from E22's final database (run V4, commit
e6efe40). Its view check read func setup +0.027 ns and hold +0.208 ns at ss_100C_1v60, +4.999 ns
and +0.036 ns at ff_n40C_1v95, and 17.863 ns of setup in shift mode at ss.
