Whole sign-off runs
===================

Run W2 is ``signoff run signoff/corvo_jd.toml -j 6 --record`` over the routed layout of run D6
(commit 840336d for the flow and RTL, with the GDS streamed again by the ``flow/gds.py`` of commit
5858dd1, which leaves the DEF's blockages out). Both modes, func and shift, were judged. It took
about 35 minutes, most of it in drc (2,001 s) and lvs (1,162 s). The design is flat, so the
levels check does not apply. Its figures were written to ``runs/signoff.csv``.

The verdict was ``SIGNOFF FAIL``::

   SIGNOFF FAIL corvo_jd (not signed off): 16 passed; failed: gatesim, equiv, lvs, record;
   open: rtl, antenna, power, ir, drc, parasitics, slack, clocks, electrical

gatesim, equiv, lvs and record failed only because ``signoff/pending`` still listed them, and
nothing else failed under those rows. Every other check named as passed in the line above
passed on its own items.

Results
-------

==========  ======================================================================  ==========================
Check       Result in W2                                                            Cause and fix
==========  ======================================================================  ==========================
slack       setup -1.251 ns at ss (func and shift), 282 of 14,299 endpoints;         canceller paths, clock
            hold -0.026 ns at ff, -0.014 ns at tt, on ``u_sd`` web0                 skew; see below
electrical  444 pins over 0.75 ns at ss, worst ``u_gram1`` clk1 1.161 ns;           SRAM clock leaf nets
            ``u_sd`` dout0[28] 29.84 fF against 27.56 fF
clocks      clock-pin slew over 150 ps at tt on 31 registers, worst 352 ps          clock tree leaves
antenna     6 nets, the SRAM clock leaf nets on met3                                 SRAM clock leaf nets
parasitics  209 of 97,701 nets without full parasitics at each corner               SRAM driver names
power, ir   not computed: ``net u_sd.g_wmask_buf\[3\].u_buf not found``             SRAM driver names
rtl         693 of 7,032 registers and 281 SRAM inputs differ from the RTL          synthesis, see below
drc         4 npc.2 markers                                                          and2_0 cells
==========  ======================================================================  ==========================

The SRAM pin drivers that ``flow/sram_drivers.py`` puts back after placement were named with bare
brackets (``u_sd.g_wmask_buf[0].u_buf``), where every synthesized flat name has escaped ones.
``write_spef`` escapes them and ``read_spef`` then does not find the driver, so the 116 driver
output nets and the 93 nets into them were only partly annotated, and the power check stopped
on the same name. With the 116 instances renamed in a copy of D6's database, ``signoff run
--only parasitics`` passed at all three corners. The script now escapes the brackets.

The rtl check paired 298 registers of the final netlist with nothing in the RTL, and every
difference came through them::

   note: 76 registers of the RTL have no partner: u_mac.group_lower_i[1][17], ...
   note: 298 registers of the final netlist have no partner: _132392_,
         u_loader.write_target[2]_reg, u_mac.coefficients[0][17]_reg, ...

Yosys had merged the ports of mac_array's 48-word coefficient register into 34-bit words,
recoded the loader's ``write_target`` state into three bits, and moved the register ahead of the
constant table ``LOWER_STEPS`` behind it. ``flow/synth.tcl`` now maps memories before the coarse
synthesis with ``memory -nowiden -nordff`` and runs it with ``-nofsm -nordff``. On a netlist
synthesized that way, ``signoff run --only rtl`` found 152 registers different, all through the
one register behind the constant table, before ``-nordff`` was added.

The four npc.2 markers of the deck each lie where an ``and2_0`` abuts an ``o21ai_0``, an
``o21ai_1`` or a ``decap_12``. The cell is now in ``DONT_USE_CELLS``. The notch's mcon blockage
and the tie net at ``u_jch`` of run W1 are gone, and routing and lvs pass.

Run W1 on the first routed pass is described in ``runs/route_first.rst``.

Loop reserve at placement
-------------------------

The setup repair of the placement stage ran without the loop's budget, so the gates on the
decision registers' paths were left as synthesis sized them, among them two ``or3_1`` cells
of 0.84 and 0.96 ns on the worst path into the registers. ``flow/place_dp.tcl`` now holds
the paths from and into ``u_solver.decision_*`` to the period less the 2.5 ns reserve and the
setup uncertainty for that repair, as the tree stage already did. Run P7 repeated D6's
detailed placement stage that way, from D6's global placement. Run P8 placed a netlist
synthesized without OR3 cells as well (``SYNTH_DONT_USE``), whose worst core_clk path on
unwired timing gained 0.16 ns.

===  =============  =================  =================  ==========================
Run  Placed WNS     Loop from          Loop into          Change
===  =============  =================  =================  ==========================
P6   -0.300 ns      +2.283 ns          +2.183 ns          none (run D6)
P7   -0.300 ns      +2.631 ns          +2.598 ns          loop budget in the repair
P8   -0.363 ns      +2.701 ns          +2.658 ns          and no OR3 cells
===  =============  =================  =================  ==========================

TNS was -9.74 ns in P7 and -8.91 ns in P8. The netlist of P8 was not taken further, since the
synthesis changes for the rtl check came after it.

Second pass, run P9 to D9
-------------------------

Runs P9, C9, G9 and D9 take the netlist synthesized with the changes above (commit cf8b07f:
registers kept for the rtl check, no OR3 or AND2_0 cells, escaped SRAM driver names, 74,984
cells, 558,493 um2) through placement, the rebuilt clock tree stage (commit f739cb4) and
routing with ``make``, 8 threads, in a build folder of their own.

====================================  ===============  ===============  ===============
Figure                                P9 (placed)      C9 (tree)        D9 (routed)
====================================  ===============  ===============  ===============
Setup WNS / TNS at ss                 -0.233 / -5.43   -0.804 / -47.1   -1.954 / -136.3
Hold WNS at ss / ff                   n/a              +0.225 / +0.049  +0.178 / +0.020
Loop from / into the decision regs    +2.670 / +2.670  +2.896 / +2.658  see below
core_clk register spread at ss        ideal            0.510 ns         0.675 ns (G9)
====================================  ===============  ===============  ===============

D9's figures are those of the extracted routed database, read at the start of the ECO stage.
Global routing (G9) had no overflow, setup -1.935 ns on its estimate, and detailed routing
ended with 0 violations after the second antenna round, with 2 antenna nets left. Utilization
over the L after placement was 44.7%: 857,312 um2 of cells and taps, 2,467,020 um2 of macros,
7,435,957 um2 of L-shaped core (die 3,395.72 x 2,545.92 um, core 5.52, 5.44 to 3,390.20,
2,540.48 um).

The worst routed paths start at ``u_canc.init_upper_q``, one register that selects the start
value of all eight rows and reaches 256 multiplexer selects in the canceller and the solver
through six buffers (4.3 ns from its clock pin to the first gate)::

   0.952    6.231 ^ u_canc.init_upper_q_reg/Q (sky130_fd_sc_hd__sdfrtp_4)
   0.502    6.733 ^ place25471/X (sky130_fd_sc_hd__buf_12)
   ...
   0.970   10.559 v _078429_/X (sky130_fd_sc_hd__mux2_1)

Each row's select has its own register for ``cancel_q``, but not for ``init_upper_q``. The clock
tree costs about 0.5 ns more on every long path, because the 5% derate applies to about 5.2 ns
of insertion delay, of which little is shared between launch and capture.

ECO stage trials
----------------

``flow/eco.tcl`` repairs the routed database on its extracted parasitics and routes the changes.
On D6 its repair took the setup estimate from -1.251 to -0.129 ns (768 cells added, 1,937
resized or moved), but the incremental global route, on a grid already marked congested,
detoured about twenty rerouted nets by 3 to 20 times their length (``_033027_`` from 137 to
2,993 um), and the extracted result read -5.321 ns. On D9 its repair reached -1.206 ns, and the
stage then stopped in the placement check (DPL-0033). The stage is therefore left out of the chain
to the final database (``make eco`` still runs it), and the final stage reads the routed
database.

Run W3
------

Run W3 is ``make signoff SIGNOFF_FLAGS=--record`` on D9, after the final stage, which read the
routed database (commit 97f056b; the same flow as f3726e5 in its build folder). The own checks
passed first: scan shift through all 16 chains, the four-state reset check, the clock report
(``core_clk`` mean 5.295 ns and skew 0.513 ns at ss, ``cfg_clk`` mean 5.238 ns), utilization
over the L (45.4%) and the SRAM read registers. The sign-off run took about 35 minutes, drc
1,944 s of it::

   SIGNOFF FAIL corvo_jd (not signed off): 19 passed; failed: rtl, power, ir, drc, parasitics,
   clocks; open: antenna, slack, electrical

rtl, power, ir, drc, parasitics and clocks failed only on their rows in ``signoff/pending``,
which W2 had left there; each of their own items passed. So every check passed except these:

==========  ==================================================================================
Check       Result in W3
==========  ==================================================================================
slack       setup -1.954 ns at ss in func mode, 300 of 14,293 endpoints, 136.3 ns in all, from
            ``u_canc.init_upper_q``; setup at tt +3.367 ns, at ff +4.675 ns; shift mode +15.535 ns
            at ss; hold +0.178 ns at ss, +0.027 ns at tt and +0.020 ns at ff in both modes
electrical  309 pins over 0.75 ns at ss, worst ``place27714/A`` at 0.918 ns; ``u_gram1``
            dout0[29] at 30.59 fF against 27.56 fF
antenna     2 signal nets on met2 (ratio 789 and 428 against 400)
==========  ==================================================================================

The deck found no DRC violation, LVS matched (11 of 11 items, the SRAMs as black boxes), and the
rtl check passed with 146 of 21,658 compare points resting on 20,000 random cycles. Power was
168.8 mW and the static drop 1.41 mV (0.08%) on VPWR and 1.47 mV on VGND, both estimates since the
SRAMs have typical views only. ``runs/signoff.csv`` holds W3's figures.
