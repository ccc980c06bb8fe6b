Closure: a second ECO round on the extracted result
==================================================

Run E17 (runs/closure_eco.rst) left setup at -0.364 ns on 11 endpoints and 97 slew pins. Its
repair judged the nets that it made or changed from placement, and the global route then took
61 of them more than 20 um outside their pins' box. The second round (``make eco2``,
flow/eco_round2.tcl) starts from E17's database and its own extraction, so that every net the
round does not change keeps its extracted wire. It repairs slew with ``repair_design``, sizes
the setup paths with ``repair_timing -sequence sizeup,swap`` and a margin of 0.1 ns, legalizes
only the changed cells, routes the changed nets among the kept wires, and is cleaned, extracted
and judged by the first round's scripts (flow/eco_clean.tcl, flow/eco_clear.tcl,
flow/eco_check.tcl, which now take the stage's name from ``ECO_STAGE``). The final stage reads
8_eco2.odb. Every run took 8 threads. Timing figures rest on the SRAMs' typical-only views, so
they are estimates.

What E17 left
-------------

The worst path of W8 runs from ``u_canc.digits_q[1]_reg`` to ``u_canc.lower_re_q[21]_reg``.
Two of its cells are small drivers of wire that the route lengthened::

     2   42.4422    0.8583    0.8238    6.7172 ^ _096686_/Y (sky130_fd_sc_hd__xnor2_2)
     2   11.5252    0.1772    0.6918   15.2075 v _097148_/X (sky130_fd_sc_hd__a221o_1)

``_096686_`` drives 142 um of wire for pins 63 um apart. A trial on E17's final database with
its extraction read back (sizing only, no routing) took setup from -0.364 ns to -0.001 ns by
resizing 5 cells and swapping pins on 8.

Of the 97 slew pins, 58 sit on two clock nets that the tree's stage built: the branch
``clknet_core4_0`` (0.42 pF of wire from ``clkbuf_core4_0`` at (1454, 1089) um to eight
branch buffers near (2500, 470) um, 0.788 ns) and the feed
``clkbuf_sram_u_gram2_u_macro_clk1_feed_net`` (2,741 um, 0.41 pF of wire and 47 antenna
diodes, 0.78 ns). Both drivers are clkbuf_16. Most of the rest sit on signal nets that the
route took onto met1 and met2 far outside their box: the nets into the SRAM address drivers of
``u_sd`` have 1,205 to 1,305 um of wire for pins 711 um apart, and ``net36021`` has 1,695 um
for pins 339 by 241 um apart. Their drivers are buf_16 repair buffers, so no sizing helps them.

Run E18: changed nets routed with the rounds against overflow
-------------------------------------------------------------

The first version of the round routed the changed nets with ``global_route -allow_congestion``
and its default rounds against overflow. The repair's estimate came to +0.024 ns, and the
routed result was rejected::

   eco round 2: 57 cells added, resized or moved (after sizing for setup)
   eco round 2: 27 rerouted nets have guides over 20 um outside their pins' box, worst 769.8 um (net32138)
   eco: ss_100C_1v60 setup WNS            -0.364     -5.769
   eco: slew violations                       97        110
   eco: rejected, the ECO left the block worse than it was routed: ss_100C_1v60 setup WNS, ...

A second version kept every changed net's old guides and sized drivers itself in place of
``repair_design``. Its setup repair stopped with a segmentation fault in
``rsz::SizeUpMove::doMove`` after ``replace_cell`` had resized cells outside the resizer, so
that version was dropped unrun past the repair.

A probe of the first version's repair with ``global_route -congestion_iterations 0`` put every
changed net's guides within 16.6 um of its pins' box (worst
``u_canc.g_row[0].operand_lower_q[4]``). The rounds rip up the changed nets where the routed
block leaves the grid over capacity and send them round it.

Run E19: changed nets routed without those rounds
-------------------------------------------------

E19 is the round at that stage (before the clock repeaters below), with the changed nets and the
7 signal nets still over the slew limit routed by ``global_route -allow_congestion
-congestion_iterations 0``. Its repair repeats E18's exactly (28 cells resized and 6 buffers in
the slew repair, 23 resized and 42 pin swaps for setup, 57 cells changed, +0.024 ns on the
estimate). One changed net left its box by more than 20 um (``net37540``, 96 um). The detailed
route among the kept wires took longer to settle: 1,645 violations at the first pass and 100
after 20, on four nets, which flow/eco_clean.tcl routed again to none. Its session then stopped
on a line that the script no longer had, since the file had been edited while it ran, so the
clean, clear, extraction and check steps were run by hand on its routed database with the same
scripts. The check accepted it::

   eco: ss_100C_1v60 setup WNS            -0.364     -0.079
   eco: ss_100C_1v60 setup TNS            -1.037     -0.079
   eco: ss_100C_1v60 hold WNS              0.208      0.205
   eco: ff_n40C_1v95 hold WNS              0.035      0.034
   eco: slew violations                       97         72
   eco: antenna nets                           0          0
   eco: 57 cells changed, 0 router violations
   eco: accepted, no figure worse than before the ECO

The one failing endpoint is again ``u_canc.lower_re_q[21]_reg``, now through ``_096685_``
(a22oi_2), whose routed net came out at 30 fF against the estimate. Of the 72 slew pins, 58 are
the two clock nets, 12 sit on ``net38264``, whose 11 antenna diodes hold its new route to the
old one (0.98 ns at ``place20194/A``), and 2 on ``_074063_``'s net, which the larger
``_074064_`` now loads (0.81 ns). E19 is not the committed script's result, so it was not taken
further.

Run E20: the round with clock repeaters
---------------------------------------

E20 is the committed round (commit 30db780 and the two repairs below), run from 8_eco.odb with
the flow's scripts in a folder of its own and the result copied into the build. It repeated
the two clock nets over 0.7 ns before its repair::

   eco round 2: clknet_core4_0 at 0.788 ns repeated, 9 loads, 1 antenna diodes taken off
   eco round 2: clkbuf_sram_u_gram2_u_macro_clk1_feed_net at 0.779 ns repeated, 1 loads, 47 antenna diodes taken off

The repeaters left hold as it was on the estimate (+0.035 ns at ff), so the hold repair added
nothing, and the rest of the repair repeated E19's (59 cells changed, +0.024 ns).

Its first clean step stopped with a segmentation fault in ``dbInst::getBBox`` under
``grt::RepairAntennas::setDiodeLoc``, on the first diode of its antenna round. The block then
held 3,222 diodes numbered up to ANTENNA_3270, and the repair names a new diode by the count of
those in the block, so it took a name in use. The round now moves the highest numbers into the
gaps that the diodes taken off leave, and the same renaming was applied to E20's routed
database by a script before the clean step was run again. The clean step also takes the fill
out for its global route and puts it back before its detailed route, as its antenna rounds do.

The check accepted E20::

   eco: ss_100C_1v60 setup WNS            -0.364     -0.089
   eco: ss_100C_1v60 setup TNS            -1.037     -0.175
   eco: ss_100C_1v60 hold WNS              0.208      0.206
   eco: ff_n40C_1v95 hold WNS              0.035      0.034
   eco: slew violations                       97         14
   eco: capacitance violations                 0          0
   eco: antenna nets                           0          0
   eco: 59 cells changed, 0 router violations
   eco: 0 register clock pins over 0.217 ns at ss_100C_1v60, worst u_solver.g_band[1].g_solve.g_part[1].coefficient_q[3]_reg/CLK 0.192 ns
   eco: accepted, no figure worse than before the ECO

The 14 slew pins left are ``net38264`` (``place20194/A`` and 11 antenna diodes, 0.98 ns), whose
diodes hold its new route to the old one, and ``_074063_``'s net (0.83 ns), which the resized
``_074064_`` loads. The two failing endpoints end at ``u_canc.lower_re_q[21]_reg`` and its
neighbour, through ``_096685_``, as in E19.

=============================  ================  ================  ================
Figure                         E17               E18 (rejected)    E20 (accepted)
=============================  ================  ================  ================
setup WNS / TNS at ss (ns)     -0.364 / -1.037   -5.769 / -106.4   -0.089 / -0.175
hold WNS at ss / ff (ns)       +0.208 / +0.035   +0.206 / +0.034   +0.206 / +0.034
slew / capacitance violations  97 / 0            110 / 2           14 / 0
changed nets detoured > 20 um  61 (378 um)       27 (770 um)       1 (96 um)
cells changed in the round     n/a               57                59
router violations              0                 0                 0
=============================  ================  ================  ================

What is left for the round: the antenna diodes of a net that it routes again for slew should
come off as the clock nets' do, and the sizing should take the wire that its own route gives
the nets it changes (``_096685_``'s net came out at 30 fF). A further round on E20's
extraction with those two changes has not been run.

Sign-off of E20: run W9
-----------------------

``make signoff-base SIGNOFF_FLAGS=--record NUM_THREADS=8`` (commit dfcbcbd) took E20's
8_eco2.odb through the final stage, the own checks and the whole sign-off run. Every own check
passed. The loop reserve is +2.919 ns from and into the decision registers (band update
+3.103 ns, window +9.737 ns, previous-symbol operand +3.877 ns). Sign-off confirmed the round's
figures::

   OPEN  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 14 pins over; worst ANTENNA_1357/DIODE 0.9759 ns (at most 0.75), ANTENNA_1355/DIODE 0.9759 ns (at most 0.75)
   OPEN  slack        41 of 42 items passed
           fail setup/func/ss_100C_1v60: -0.08896 ns (at least 0), u_canc.digits_q[21]_reg/Q to u_canc.upper_re_q[17]_reg/D; 2 of 14307 endpoints miss, by 0.175 ns in all
   PASS  drc          3 of 3 items passed, 2096 s
   SIGNOFF OPEN corvo_jd (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Hold is +0.035 ns at ff and +0.206 ns at ss, the worst register clock pin 121.5 ps at tt, power
164.3 mW at tt on the workload, and the static drop 0.084% on VPWR (1.51 mV) and 0.167% on
VGND (3.01 mV), all estimates. ``make views`` then wrote the base revision's views from E20's
final database (run V3), whose view check read func setup -0.089 ns and hold +0.208 ns at ss
and +0.036 ns at ff.

=============================  ================  ================
Figure                         W8 (E17)          W9 (E20)
=============================  ================  ================
setup WNS / TNS at ss (ns)     -0.364 / -1.037   -0.089 / -0.175
failing endpoints              11                2
hold WNS at ff (ns)            +0.035            +0.035
slew pins over 0.75 ns at ss   97                14
worst register clock pin, tt   121 ps            121.5 ps
loop reserve (ns)              +2.882            +2.919
power at tt (mW)               164.3             164.3
static drop VPWR / VGND        0.101% / 0.188%   0.084% / 0.167%
=============================  ================  ================
