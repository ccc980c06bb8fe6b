Runs
====

Every run of the flow or of ``signoff`` that decided something gets a row in this table, and a
record of its own next to this file, failed runs included. Timing figures are in ns, setup at
ss_100C_1v60 and hold at ff_n40C_1v95. Overflow is the global router's, DRC is the count of
violations, and area is the standard-cell area in um2.

====  ==========  =======  ==================  ======  =======  ======  ========  ====  =======  ====================
Run   Date        Commit   Stage reached       WNS     TNS      Hold    Overflow  DRC   Area     Record
====  ==========  =======  ==================  ======  =======  ======  ========  ====  =======  ====================
T1    2026-12-22  47fe79e  trial synthesis     n/a     n/a      n/a     n/a       n/a   n/a      trial_synthesis.rst
P1    2026-12-22  47fe79e  detailed placement  -3.783  n/a      n/a     n/a       n/a   559,121  placement_first.rst
P2    2026-12-22  abe5c95  detailed placement  -0.565  -17.78   n/a     0         n/a   543,465  placement_first.rst
P3    2026-12-22  abe5c95  detailed placement  -0.649  -80.77   n/a     n/a       n/a   543,465  placement_first.rst
P4    2026-12-22  abe5c95  detailed placement  -11.49  -324.2   n/a     n/a       n/a   543,465  placement_first.rst
P5    2026-12-23  bcce460  detailed placement  -0.242  -2.95    n/a     n/a       n/a   n/a      placement_first.rst
L1    2026-12-23  86d78bb  synthesis           +1.346  n/a      n/a     n/a       n/a   558,262  loop_restructure.rst
L2    2026-12-23  86d78bb  detailed placement  -0.335  -14.85   n/a     n/a       n/a   558,262  loop_restructure.rst
F1    2026-12-23  86d78bb  detailed route      -1.554  n/a      -0.009  142       66    543,465  route_first.rst
W1    2026-12-23  86d78bb  whole sign-off      -0.878  -98.1    +0.009  142       29    543,465  route_first.rst
P6    2026-12-23  840336d  detailed placement  -0.300  -9.74    n/a     n/a       n/a   558,594  route_first.rst
C6    2026-12-23  840336d  clock tree          -0.688  -41.53   -0.039  n/a       n/a   558,594  route_first.rst
G6    2026-12-23  840336d  global route        -1.892  -346.55  -0.026  0         n/a   558,594  route_first.rst
D6    2026-12-23  840336d  detailed route      -1.255  -125.01  -0.025  0         0     558,594  route_first.rst
W2    2026-12-23  840336d  whole sign-off      -1.251  -125.0   -0.026  0         4     558,594  signoff_whole.rst
P7    2026-12-23  df257f6  detailed placement  -0.300  -9.74    n/a     n/a       n/a   558,594  signoff_whole.rst
P8    2026-12-23  df257f6  detailed placement  -0.363  -8.91    n/a     n/a       n/a   n/a      signoff_whole.rst
P9    2026-12-23  cf8b07f  detailed placement  -0.233  -5.43    n/a     n/a       n/a   558,493  signoff_whole.rst
C9    2026-12-23  f739cb4  clock tree          -0.804  -47.10   +0.049  n/a       n/a   558,493  signoff_whole.rst
G9    2026-12-23  f739cb4  global route        -1.935  -376.25  +0.039  0         n/a   558,493  signoff_whole.rst
D9    2026-12-23  f739cb4  detailed route      -1.954  -136.32  +0.020  0         0     558,493  signoff_whole.rst
W3    2026-12-23  97f056b  whole sign-off      -1.954  -136.3   +0.020  0         0     558,493  signoff_whole.rst
V1    2026-12-23  8c9fd75  hand-off views      -1.954  n/a      +0.020  n/a       n/a   558,493  views_first.rst
E9    2026-12-23  742b134  ECO on D9           -4.981  -291.41  +0.045  5         0     558,493  eco_stage.rst
C9f   2026-12-23  4e27b0e  clock tree          -0.353  -1.47    +0.052  n/a       n/a   558,493  closure.rst
P10   2026-12-23  2d72a02  detailed placement  -0.795  -69.32   n/a     n/a       n/a   560,440  closure.rst
C10   2026-12-23  2d72a02  clock tree          -1.320  -163.60  +0.051  n/a       n/a   560,440  closure.rst
G10   2026-12-23  2d72a02  global route        -3.477  -169.65  +0.043  22        n/a   560,440  closure.rst
D10   2026-12-23  2d72a02  detailed route      -3.591  -91.46   -0.036  22        0     560,440  closure.rst
W4    2026-12-23  2d72a02  whole sign-off      -3.591  -91.45   -0.036  22        0     560,440  closure.rst
P11   2026-12-23  8b00538  detailed placement  -0.795  -69.32   n/a     n/a       n/a   560,440  closure_routing.rst
P11b  2026-12-23  558f936  detailed placement  -1.933  n/a      n/a     n/a       n/a   560,440  closure_routing.rst
C11   2026-12-23  558f936  clock tree          -0.887  -75.40   +0.052  n/a       n/a   560,440  closure_routing.rst
G11   2026-12-23  558f936  global route        -12.94  -638.0   -0.278  75        n/a   560,440  closure_routing.rst
G11b  2026-12-23  e1650ec  global route        -1.416  -78.98   +0.037  120       n/a   560,440  closure_routing.rst
D11b  2026-12-24  e1650ec  detailed route      -1.324  -14.71   +0.030  120       0     560,440  closure_routing.rst
E11b  2026-12-24  6549a52  ECO on D11b         n/a     n/a      n/a     n/a       284   560,440  closure_routing.rst
DF1   2026-12-24  4a82713  ECO detailed route  -1.350  -34.16   n/a     n/a       0     n/a      eco_layout.rst
DF2   2026-12-24  d244b8b  ECO sign-off        -1.346  -39.86   +0.027  n/a       0     n/a      eco_layout.rst
W5    2026-12-24  b86babe  whole sign-off      -1.324  -14.71   +0.030  120       0     560,440  closure_routing.rst
E12   2026-12-24  9c4521d  ECO on D11b         n/a     n/a      n/a     n/a       334   560,440  closure_eco.rst
E13   2026-12-24  d67c0db  ECO on D11b         n/a     n/a      n/a     n/a       0     560,440  closure_eco.rst
D14   2026-12-24  717a371  detailed route      -1.324  -14.71   +0.030  120       0     560,440  closure_eco.rst
E14   2026-12-24  a8c25a2  ECO on D14          -3.141  -310.4   -3.067  n/a       0     560,440  closure_eco.rst
W6    2026-12-24  a8c25a2  whole sign-off      -1.324  -14.71   +0.030  120       0     560,440  closure_eco.rst
E15   2026-12-24  74a4afa  ECO on D14          -0.388  -2.585   +0.045  n/a       0     560,440  closure_eco.rst
W7    2026-12-24  74a4afa  whole sign-off      -0.388  -2.585   +0.045  n/a       0     560,440  closure_eco.rst
DF3   2026-12-24  c226017  ECO sign-off        -1.346  -39.86   +0.027  n/a       0     n/a      eco_layout.rst
E16   2026-12-24  c80a022  ECO on D14          -17.95  -645.1   +0.029  n/a       0     560,440  closure_eco.rst
DF4   2026-12-24  922173d  ECO layout          -3.010  -65.83   +0.027  n/a       0     n/a      eco_layout.rst
E17   2026-12-25  e13c5af  ECO on D14          -0.364  -1.037   +0.035  n/a       0     560,440  closure_eco.rst
W8    2026-12-25  e13c5af  whole sign-off      -0.364  -1.037   +0.035  n/a       0     560,440  closure_eco.rst
E18   2026-12-25  n/a      ECO round 2 on E17  -5.769  -106.40  +0.034  n/a       0     560,440  closure_round2.rst
E19   2026-12-25  n/a      ECO round 2 on E17  -0.079  -0.079   +0.034  n/a       0     560,440  closure_round2.rst
E20   2026-12-25  dfcbcbd  ECO round 2 on E17  -0.089  -0.175   +0.034  n/a       0     560,440  closure_round2.rst
W9    2026-12-25  dfcbcbd  whole sign-off      -0.089  -0.175   +0.035  n/a       0     560,440  closure_round2.rst
V3    2026-12-25  dfcbcbd  hand-off views      -0.089  n/a      +0.036  n/a       n/a   560,440  closure_round2.rst
E21   2026-12-25  8d56bbc  ECO round 3 on E20  -0.110  -0.272   +0.034  n/a       0     560,440  closure_round3.rst
E22   2026-12-25  76e4967  ECO round 3 on E20  +0.027  0        +0.034  n/a       0     560,440  closure_round3.rst
W10   2026-12-25  76e4967  whole sign-off      +0.027  0        +0.035  n/a       0     560,440  closure_round3.rst
V4    2026-12-25  e6efe40  hand-off views      +0.027  n/a      +0.036  n/a       n/a   560,440  closure_round3.rst
DF7   2026-12-25  915c7d2  ECO detailed route  n/a     n/a      n/a     n/a       269   n/a      eco_layout.rst
DF8   2026-12-25  0202bac  ECO detailed route  -7.292  -587.35  +0.033  n/a       56    n/a      eco_layout.rst
DF9   2026-12-25  f6109f7  ECO global route    -0.809  -16.39   n/a     n/a       n/a   n/a      eco_layout.rst
DF10  2026-12-25  76e4967  ECO antenna round   n/a     n/a      n/a     n/a       n/a   n/a      eco_layout.rst
DF11  2026-12-25  7e197b6  ECO layout          -3.129  -135.28  +0.032  n/a       0     n/a      eco_layout.rst
DF13  2026-12-25  5f2314b  ECO sign-off        -0.354  -2.46    +0.032  n/a       0     n/a      eco_layout.rst
DF16  2026-12-25  e1e84f7  ECO layout          -0.075  -0.085   n/a     n/a       0     n/a      eco_layout.rst
DF17  2026-12-25  76adcf0  ECO layout          -0.154  -0.242   n/a     n/a       0     n/a      eco_layout.rst
DF18  2026-12-25  bc7fe95  ECO sign-off        -0.299  -1.731   +0.032  n/a       0     n/a      eco_layout.rst
DF19  2026-12-25  bc7fe95  ECO layout          -0.056  -0.056   +0.032  n/a       0     n/a      eco_layout.rst
P19   2026-12-25  1a9cd70  ECO sizing round    -0.102  -0.138   +0.032  n/a       0     n/a      eco_layout.rst
P19b  2026-12-25  1a9cd70  ECO sizing round    -0.108  -0.150   +0.032  n/a       0     n/a      eco_layout.rst
P19c  2026-12-25  cbd08c2  ECO sizing round    +0.017  0        +0.032  n/a       0     n/a      eco_layout.rst
DF20  2026-12-25  c71a5ba  ECO sign-off        +0.017  0        +0.032  n/a       0     n/a      eco_layout.rst
DF21  2026-12-26  d66fc6e  ECO layout          +0.017  0        +0.032  n/a       0     n/a      eco_layout.rst
R1    2026-12-26  049f0d1  whole sign-off      +0.005  0        +0.035  n/a       0     n/a      release.rst
R1E   2026-12-26  049f0d1  ECO layout          -0.007  -0.007   +0.032  n/a       0     n/a      release.rst
P21   2026-12-26  0d9e729  ECO sizing round    +0.043  0        +0.032  n/a       0     n/a      release.rst
R2    2026-12-26  0d9e729  whole sign-off      +0.005  0        +0.035  n/a       0     n/a      release.rst
R2E   2026-12-26  0d9e729  ECO layout          +0.043  0        +0.032  n/a       0     n/a      release.rst
R3    2026-12-26  f1b4ac6  whole sign-off      +0.005  0        +0.035  n/a       0     n/a      release.rst
R3E   2026-12-26  f1b4ac6  ECO sign-off        +0.043  0        +0.032  n/a       0     n/a      release.rst
T28   2026-12-27  2ce0645  bench, two RTLs     n/a     n/a      n/a     n/a       n/a   n/a      rejected_run.rst
N1    2026-12-27  2ce0645  global route        -1.012  -72.07   +0.048  142       n/a   n/a      rejected_run.rst
N1    2026-12-27  2ce0645  detailed route      -0.882  -15.56   +0.050  142       4     n/a      rejected_run.rst
N1    2026-12-27  2ce0645  ECO round 1 (stop)  -0.882  -15.56   +0.050  n/a       4     n/a      rejected_run.rst
N1    2026-12-27  42fb1c5  ECO round 1         -2.759  -75.92   +0.001  n/a       0     n/a      rejected_run.rst
N1    2026-12-27  42fb1c5  ECO round 2, limit  n/a     n/a      n/a     n/a       n/a   n/a      rejected_run.rst
N1    2026-12-27  34f84a6  ECO round 2 (stop)  n/a     n/a      n/a     1818      1069  n/a      rejected_run.rst
N1a   2026-12-27  34f84a6  ECO round 2 (stop)  n/a     n/a      n/a     1531      1094  n/a      rejected_run.rst
N2    2026-12-27  69c025a  detailed placement  -0.707  -22.77   n/a     n/a       n/a   n/a      rejected_run.rst
N2    2026-12-27  69c025a  global route        -0.614  -19.63   +0.052  62        n/a   n/a      rejected_run.rst
N2    2026-12-27  69c025a  antenna rounds      n/a     n/a      n/a     62        0     n/a      rejected_run.rst
N2    2026-12-27  0105c6e  detailed route      -0.083  -0.146   +0.035  62        0     n/a      rejected_run.rst
N2    2026-12-27  41fc981  ECO round 1         +0.099  0.000    +0.041  n/a       0     n/a      rejected_run.rst
N2    2026-12-27  41fc981  ECO round 2         +0.106  0.000    +0.046  n/a       0     n/a      rejected_run.rst
N2    2026-12-27  41fc981  ECO round 3, final  +0.108  0.000    +0.046  n/a       0     n/a      rejected_run.rst
N3    2026-12-27  41fc981  whole sign-off      +0.108  0.000    +0.046  n/a       0     879,166  rejected_run.rst
N2    2026-12-27  8b450aa  port registers      +0.108  0.000    +0.024  n/a       0     n/a      rejected_run.rst
N4    2026-12-27  8b450aa  whole sign-off      +0.108  0.000    +0.024  n/a       0     879,166  rejected_run.rst
N5    2026-12-27  8b450aa  ECO layout, limit   n/a     n/a      n/a     n/a       n/a   n/a      rejected_run.rst
N6    2026-12-27  2a867d3  ECO layout, limit   n/a     n/a      n/a     n/a       n/a   n/a      rejected_run.rst
N7    2026-12-27  fb5499e  ECO layout (stop)   n/a     n/a      n/a     n/a       0     n/a      rejected_run.rst
N8    2026-12-27  d1067bb  whole sign-off      +0.108  0.000    +0.024  n/a       0     879,166  rejected_run.rst
N8E   2026-12-27  d1067bb  ECO sizing, final   -0.107  -0.351   +0.023  n/a       0     n/a      rejected_run.rst
N8E   2026-12-27  d1067bb  ECO sign-off        -0.107  -0.351   +0.023  n/a       0     882,738  rejected_run.rst
N9E   2026-12-27  a767e17  ECO sizing round 1  -0.084  -0.208   +0.024  n/a       0     n/a      rejected_run.rst
N9E   2026-12-27  a767e17  ECO sizing round 2  +0.094  0.000    +0.024  n/a       0     n/a      rejected_run.rst
N9E   2026-12-27  a767e17  ECO sign-off        +0.094  0.000    +0.024  n/a       0     882,752  rejected_run.rst
P11c  2026-12-23  26bbc20  detailed placement  -0.764  n/a      n/a     n/a       n/a   560,440  closure_routing.rst
C11c  2026-12-23  26bbc20  clock tree          -0.674  -6.63    +0.051  n/a       n/a   560,440  closure_routing.rst
G11c  2026-12-23  26bbc20  global route        -0.652  -20.48   +0.049  0         n/a   560,440  closure_routing.rst
D11c  2026-12-24  26bbc20  detailed route      n/a     n/a      n/a     0         9     560,440  closure_routing.rst
====  ==========  =======  ==================  ======  =======  ======  ========  ====  =======  ====================

Area is the synthesized standard-cell area. P5 is the CI run (``make ci``) on a clean checkout.
L1 and L2 ran on commit 86d78bb with the RTL of commit 77793b9 in place. F1 is the first pass
of the routing stages on P5's netlist and floorplan, with the stage scripts as they stood before
commit 840336d; its WNS is the global-route estimate, since the routed database was not
extracted. W1 is the whole ``signoff run`` on F1's routed layout, which ended in ``SIGNOFF FAIL``; its WNS is that of ``core_clk`` (the reset bound of that SDC gave -2.384 ns) and its DRC column the deck's markers. The hold column gives the worse of ss and ff.
P3 and P4 are trials on P2's netlist whose changes
did not land (see the record). W2 is the whole ``signoff run`` on D6's layout; its DRC column
gives the deck's markers. P7 repeats D6's detailed placement stage with the loop budget in the
setup repair, on D6's global placement; P8 places the netlist synthesized without OR3 cells.
W3 is the whole ``signoff run`` on D9's layout, made by ``make signoff``.
V1 writes the hand-off views of D9's layout; its slack is that of the written SDC read alone.
E9 is the ECO stage on D9's routed database; its figures are extracted, its overflow is that of the global route of the changed nets, and its check rejected it.
C9f is the rebuilt tree stage on D9's placement, with the platform's wire values. P10 to D10 are
the netlist with a select register for each canceller row, with the flow of commit 2d72a02 (the
tree stage as first rebuilt, before C9f's changes) and the fitted wire values; D10's overflow
is that of its global route. W4 is the whole ``signoff run`` on D10's layout.
P11 to D11b and P11c to D11c ran on a new build machine with the tree stage of commit 4e27b0e.
P11 reached placement at commit 558f936 and gave P10's figures exactly. P11b (soft blockages
round ``u_sd``) and P11c (the channel's blockage alone) are trials. G11 is the global route with
the stock 50 rounds against overflow, G11b the same tree routed with 10. D11b's figures are
extracted (``make final``), and its overflow column is that of G11b. E11b is the ECO stage on
D11b, stopped with 284 router violations after 17 passes. D11c was stopped with 9 met1 shorts
after the first antenna round.
DF1 is the damped-feedback ECO on D11b's routed database (8_route.odb, before the final stage
was run); its WNS and TNS are sign-off's (build/signoff/eco_df1) and its DRC column the
router's violations.

DF2 is the same ECO at commit d244b8b on a rebuilt routed database that reproduced D11b; its
WNS, TNS and hold are sign-off's (build/signoff/eco_df2), its DRC column the router's
violations, and its loop slack -0.144 ns.

E12 was stopped in its full route with 334 router violations. E13's clean route reached 0
violations, and it ended in its second antenna round, when its build machine was replaced, so
it has no extracted figures. D14 is the whole chain rebuilt from synthesis on the new machine
(commit 717a371 carries D11b's stage scripts), with figures equal to D11b's at every stage.
E14 is the ECO stage on D14; its figures are extracted (hold -0.956 ns at ff), and its check rejected it, so the final database is D14's routed one. W6 is the
whole ``signoff run`` that ``make signoff SIGNOFF_FLAGS=--record`` started on it.

E15 is the ECO stage on D14 with useful skew on single registers (commit c226017) and the
clearing step of commit 74a4afa, which ran by hand on E15's routed database before the check;
its figures are extracted and its check accepted it. W7 is the whole ``signoff run`` on E15,
whose clocks check failed on 40 register clock pins; the check of commit e8e5de4 rejects E15
for that, so the final database is D14's routed one again, signed off as W6.

DF3 is the damped-feedback ECO on D14's final database, with its views; its WNS, TNS and hold
are sign-off's (build/signoff/eco) and its DRC column the router's violations.

DF8 and DF9 ran on branches eco-df8 and eco-df9, which are not merged, on a copy of E20's final
database. DF8's figures come from its own ss and ff extraction of a database with 56 router
violations, and DF9's from the stage's estimate after legalization, since it was stopped after
its global route.

E21 and E22 are the third ECO round on E20; their figures are extracted, and E21's check
rejected it. W10 is the whole ``signoff run`` on E22, the first to end in ``SIGNOFF PASS``. V4
writes the base's hand-off views from E22's final database; its slack is that of the written SDC
read alone.

DF10 and DF11 are the ECO revision on E22's final database by ``make signoff-eco``; DF10 stopped in
its second antenna round, and DF11's figures are the stage's own extraction.

DF13 to DF19 are the ECO revision with the damped sign formed beside its driver; DF13 and DF18
are whole ``make signoff-eco`` runs (WNS, TNS and hold sign-off's), the others the layout stage
alone on its own extraction. P19, P19b and P19c are trials of the sizing round on the extraction
on DF19's routed layout: P19 and P19b ran uncommitted drafts of eco/damp_post.py on commit
1a9cd70, and P19c the script as commit cbd08c2 has it. DF20 is ``make
signoff-eco`` at commit cbd08c2, whose sign-off failed only on the two pending rows that nothing
failed under any more, and its second sign-off at commit c71a5ba with those rows taken out,
which ends in ``SIGNOFF PASS``.

DF21 is ``make eco-layout`` with the shared set-up of commit d66fc6e in eco/damp_stage.py, run on
the working tree before that commit; its databases are DF20's byte for byte, so its figures are
DF20's.

R1 is ``make signoff`` on a clean checkout of 049f0d1, in three sittings in one folder; its
base revision's sign-off ends in ``SIGNOFF PASS``, as does a second run of it with
``--release``. R1E is the same run's ECO revision on R1's base: its layout stage ran, and its
figures are that stage's own final extraction, since its views, own checks and sign-off did not
run (runs/release.rst). P21 is the sizing round of commit 0d9e729 on R1E's routed layout,
with the figures of its own final extraction. R2 is ``make signoff`` at 0d9e729 in R1's
checkout: the base's sign-off again, and the ECO layout R2E, whose figures are its own final
extraction; the run was stopped in the ECO views. R3 is ``make signoff`` at f1b4ac6 in the same
checkout, which ran no stage up to either GDS again: the base's own checks and sign-off of R1's
database (``SIGNOFF PASS``, R1's figures), and R3E, the ECO revision's views, own checks and
sign-off of R2E's database (``SIGNOFF PASS``). R1 to R3 together are the release run of release
1.0.

T28 runs the bench of the release RTL and of the mended one on the new malformed case, at
LANES 6 and 12. N1 lays the base revision out again from the mended RTL (``make final`` at 12
threads); its rows give the stages reached, with the routed block's own extraction for the
detailed route, its first ECO round stopped with RSZ-3006 before any change, and the round's
rerun at 42fb1c5 was rejected on its own extraction (the figures of the rejected layout).
N2 to N4 are the base revision of the mended RTL, and N5 to N7 trials of the ECO layout stage on
it. N8 is ``make signoff`` at d1067bb over N2: its base half repeated N4, and its ECO half, N8E,
built the ECO revision and failed sign-off on setup and slew. N9E is ``make signoff-eco`` at
a767e17 with two sizing rounds on N8E's routed layout. The area of the sign-off rows from N3 on
is sign-off's standard-cell area of the final layout.
