Closure of the base revision
============================

These runs take the frozen netlist from the whole sign-off run W3 (``SIGNOFF FAIL`` on slack,
electrical and antenna, see signoff_whole.rst) towards ``SIGNOFF PASS``. Timing figures are at
ss_100C_1v60 in func mode unless a corner is named, and every figure rests on the SRAMs'
typical-only views, so it is an estimate.

RTL change: a select register for each canceller row
----------------------------------------------------

The RTL was frozen at commit 840336d. W3's worst paths all start at one register,
``u_canc.init_upper_q``, which picks the upper or the lower accumulator as the start value of
each of the eight canceller rows. It drove 256 mux selects (8 rows, real and imaginary, 16 bits)
spread over the DFE region, through a chain of six repair buffers, so the first mux switched
4.3 ns after the clock edge::

   Startpoint: u_canc.init_upper_q_reg
   Endpoint: u_solver.row_sum_im_q[87]_reg
        5.2789 ^ u_canc.init_upper_q_reg/CLK (sky130_fd_sc_hd__sdfrtp_4)
     3  6.2306 ^ u_canc.init_upper_q_reg/Q (sky130_fd_sc_hd__sdfrtp_4)
     4  6.7330 ^ place25471/X (sky130_fd_sc_hd__buf_12)
    19  7.3425 ^ place25462/X (sky130_fd_sc_hd__buf_12)
    15  8.0026 ^ place25458/X (sky130_fd_sc_hd__buf_6)
     3  8.4268 ^ place25457/X (sky130_fd_sc_hd__buf_4)
     9  8.9745 ^ place25456/X (sky130_fd_sc_hd__buf_4)
     4  9.5895 ^ place25455/X (sky130_fd_sc_hd__buf_4)
     2 10.5591 v _078429_/X (sky130_fd_sc_hd__mux2_1)
                                  -1.9538   slack (VIOLATED)

Of W3's 300 failing endpoints, 53 start at this register (-1.954 ns worst). Commit 8b00538 gives
each row its own copy of the register, beside the row's ``cancel_q``, ``propagate_q`` and
``from_zero_q``, which already had one for the same reason. Every copy loads the same value in
the same cycle, so the canceller's decisions are unchanged cycle for cycle. The bench (16 of 16)
and coverage pass after the change (``signoff run --only lock,design,bench,mutants,coverage``);
the rtl and equiv checks run in the whole sign-off run below.

The 20 worst routed paths of W3 by start point (an own STA run on sign-off's final database and
SPEF, which gave the same 300 endpoints and -1.954 ns) start at ``init_upper_q`` (10) and at the
Booth digit registers ``u_canc.digits_q`` (10). Each digit register serves the two multipliers of
its own row and is placed with them, and its paths are long because of the multiply-accumulate
depth (about 30 gates) and the clock insertion, not because of fan-out, so they are not of the
same kind and were left as they are. One register of the same kind lies outside the 20 worst:
``u_mac.filter_user`` selects one of the despreader's two accumulator banks and starts 35 of
W3's failing paths (-0.746 ns worst). It was not changed.

Wire parasitics for the estimates
---------------------------------

Placement, the tree and their repairs estimated wires with the platform's met1 values for
signals and met3 values for clocks. On run D9 that put setup at -0.804 ns after the tree against
-1.954 ns routed and extracted, so repair stopped well short of what the routed block needed.
``flow/wire_rc.tcl`` now sets per-length values fitted to D9's extracted nets (1.31 ohm/um and
0.214 fF/um for signals, 0.703 ohm/um and 0.182 fF/um for clocks). On D9's tree database the
estimate then reads -1.691 ns. The derivation and the net-by-net table are in wire_rc.rst. The
gap that remains (0.26 ns) comes mostly from nets that the router detoured, and the setup
repair after the tree keeps it as its margin (``CTS_SETUP_MARGIN_NS`` = 0.25). The global route
stage now also repairs setup on its own estimate, which came within 0.03 ns of the extracted
slack on D9, with a 0.05 ns margin and at most four passes.

SRAM read data, slews and antennas
----------------------------------

The read-data registers stood beside their consumers, up to 970 um from the dout pins, so
placement repair hung about 990 buffers on the weak dout nets and ``u_gram1`` dout0[29] routed to
30.59 fF against 27.56 fF. ``flow/sram_drivers.py`` now moves each read-data register and its
hold multiplexer into the free rows beside its pin, before scan stitching, so that the chains
see them where they stay. On run P10 the worst dout load after placement is 6.95 fF.

Of W3's 309 slew pins, 149 were diode pins. The diodes (3,287 of them) and the hold buffers came
after the last slew repair of the global route stage, so that stage now repairs slew and
capacitance again after the antenna repair. The two antenna nets of W3 were clean after the
first detailed route and were broken by a later antenna round, which re-routed them with long
met2 runs; the stage allowed two rounds and then went on. The rounds now go on until the check
is clean, up to four, and the stage stops with an error if any net is left.

Clock tree
----------

The stage of run C9 let the tree builder reach about 4.4 ns and then padded every leaf to the
latest one, which took the mean register arrival to 5.3 ns with about 1,900 clkbuf_4 cells.
``flow/cts.tcl`` now builds its own tree: a root buffer at the clock pin drives a wire to a hub,
each gated branch and six groups of ungated registers are built to one depth, and delay to align
a branch is placed ahead of its driver at the hub or at cfg_clk's root, never at the leaves.

================================  =============  ===============  ===============
Figure at ss_100C_1v60            C9 (D9)        C10              G10
================================  =============  ===============  ===============
core_clk mean register arrival    5.28 ns        3.666 ns         3.593 ns
core_clk arrival range            n/a            3.419 to 4.019   3.282 to 4.118
core_clk spread                   0.51 ns        0.600 ns         0.836 ns
cfg_clk mean arrival              5.24 ns        3.655 ns         3.737 ns
clock buffers                     2,911          685 (0.7%)       n/a
worst path launch / capture       5.585 / 4.910  3.909 / 3.286    4.028 / 3.180
shared latency (CRPR / 0.1)       1.79 ns        1.74 ns          1.63 ns
setup WNS / TNS                   -0.804 / -47   -1.320 / -163.6  -3.477 / -169.7
hold WNS ss / ff                  n/a / +0.049   +0.139 / +0.051  +0.277 / +0.043
================================  =============  ===============  ===============

C9 was estimated with the platform's wire values and C10 with the fitted ones, which make clock
wires 4.5 times more resistive, so the two columns are not measured alike. The mean arrival
(3.666 ns) misses the 3.5 ns target and the spread (0.600 ns) misses 0.4 ns; the cfg_clk
registers lie within 0.011 ns of the core_clk mean and the buffers are well under 2% of the
cells. The spread costs the worst path directly: on C10's worst path the launch register is
clocked 0.62 ns later than the capture register in the same canceller row. The same stage on
D9's placement with the platform's wire values gave 3.36 ns and 0.47 ns. The spread, not the
insertion, is now the tree's miss.

Placement and global route of the current netlist
-------------------------------------------------

Run P10 places the netlist with the per-row select registers (74,987 cells after synthesis) with
the flow of commit 2d72a02. Its estimate uses the fitted wire values and ideal clocks, so it reads
lower than P9 for the same kind of netlist: D9's own placement reads -1.150 ns with them.

======================  ========  =========  =========
Figure                  P10       C10        G10
======================  ========  =========  =========
setup WNS               -0.795    -1.320     -3.477
setup TNS               -69.3     -163.6     -169.7
loop, from / into       +2.147 /  +2.466 /   n/a
                        +2.144    +2.101
global route overflow   n/a       n/a        22
======================  ========  =========  =========

The global route ended with 22 overflows in a congested strip of the canceller at x = 1,360 um,
y = 430 to 525 um, beside ``u_sd``'s pins, and detoured some nets through it. Its worst path
before repair crossed one net of 0.42 pF with a 4.5 ns slew (``_096837_``), so repair started
from -5.212 ns. The slew repair and four passes of setup repair brought it to -3.450 ns::

   7_global_route_before_repair: ss_100C_1v60 setup WNS -5.212 ns, TNS -456.067 ns
   7_global_route_repair_design: ss_100C_1v60 setup WNS -4.743 ns, TNS -435.302 ns
   7_global_route_repair_setup: ss_100C_1v60 setup WNS -3.450 ns, TNS -164.663 ns
   7_global_route: ss_100C_1v60 setup WNS -3.477 ns, TNS -169.652 ns

G10's worst path (``u_canc.digits_q[23]`` to ``u_canc.next_re_q[21]``) loses 0.85 ns to the clock
spread and carries a 132 fF wire buffer. The run was taken on to detailed routing and the whole
sign-off run all the same, so that the other classes are measured on the new flow.

Detailed route of the current netlist
-------------------------------------

Run D10 routed G10 to 0 violations in the first detailed route (about 40 minutes at 8 threads).
The antenna check then found 157 nets, the first repair round left 8 and the second none, so
the stage ended clean. Its figures after extraction (``make final``, ss_100C_1v60 with max
rules and ff_n40C_1v95 with min rules)::

   9_final: ss_100C_1v60 setup WNS -3.591 ns, TNS -91.457 ns
   9_final: ss_100C_1v60 hold WNS -0.017 ns, TNS -0.031 ns
   9_final: ff_n40C_1v95 setup WNS 4.619 ns, TNS 0.000 ns
   9_final: ff_n40C_1v95 hold WNS -0.036 ns, TNS -0.071 ns
   9_final: ss_100C_1v60 core_clk 6898 registers, arrival mean 3.589 ns, 3.065 to 4.107 ns, spread 1.042 ns
   9_final: ss_100C_1v60 cfg_clk 41 registers, arrival mean 3.563 ns, 3.556 to 3.567 ns, spread 0.011 ns

==============================  =================  =================
Figure (extracted)              D9                 D10
==============================  =================  =================
setup WNS / TNS at ss           -1.954 / -136.3    -3.591 / -91.5
hold WNS at ss / ff             +0.178 / +0.020    -0.017 / -0.036
core_clk mean arrival at ss     5.295 ns           3.589 ns
core_clk spread at ss           0.513 ns           1.042 ns
loop reserve, worst figure      +1.966 ns          +2.422 ns
antenna nets after routing      2                  0
==============================  =================  =================

D10 is worse than D9 in WNS and in hold, and better in TNS, in the loop's reserve and in
antennas. Its worst path starts at ``u_canc.g_row[0].cancel_q`` and crosses net ``_096837_``,
which the global router sent round the congested strip beside ``u_sd`` and which repair then
split with six wire buffers; it also loses 0.37 ns to the clock spread (launch 3.657 ns,
capture 3.284 ns). The hold misses at ff are two paths from ``u_seq`` into ``u_loader``'s
gated branch, whose registers are clocked 0.26 ns after the launch registers (1.356 against
1.098 ns). Both come from the tree as first rebuilt: its spread grew from 0.600 ns on the
placement estimate to 1.042 ns routed. The tree stage of run C9f (commit 4e27b0e) keeps delay
off single-level groups, which the first version did not, and has not yet been run on this
netlist.

The loop reserve, measured by ``make loop-reserve`` on the final database and its extracted
SPEF, rose from +1.966 ns in D9 to +2.422 ns in D10, still short of 2.5 ns::

   FAIL loop: from the registers:      +2.453 ns, u_solver.decision_q[4]_reg/Q to u_solver.decision_copy_q[37]_reg/D, below the 2.5 ns reserve
   FAIL loop: into the registers:      +2.422 ns, u_solver.g_band[1].g_solve.g_part[0].coefficient_q[3]_reg/Q to u_solver.decision_copy_q[37]_reg/D, below the 2.5 ns reserve
   FAIL loop: loop multiplier:         +2.453 ns, u_solver.decision_q[4]_reg/Q to u_solver.decision_copy_q[37]_reg/D, below the 2.5 ns reserve
   loop: band update:             +2.815 ns, u_solver.decision_copy_q[41]_reg/Q to u_solver.row_sum_im_q[56]_reg/D
   loop: window from u_sd:        +9.770 ns, u_sd.rdata[2]_reg/Q to u_canc.window_q[122]_reg/D
   loop: previous-symbol operand: +4.150 ns, u_solver.decision_copy_q[57]_reg/Q to u_canc.g_row[6].operand_lower_q[13]_reg/D

On D9 the check's bad input (D9's SPEF with the decision registers' output nets at 50 times
their capacitance) failed on the loop multiplier at -11.234 ns, as it must. The loss between
placement and routing in D9 was traced to capacitance on the long hops of the loop's nets,
which the estimate put at the platform's met1 value; the fitted wire values now carry it into
the placed repair, and no hold buffer lies on the loop's paths.

Own checks on D10's final database: scan shift, the four-state reset check, the clock report,
utilization over the L (45.8%) and the SRAM read registers pass; the loop reserve fails as
above. The first ``make own-checks`` in the chain failed on three checks because the Makefile
was being edited while its sub-makes read it (``Makefile:47: *** missing separator``); those
three were run again by hand on the same database with ``make -o build/flow/9_final.gds``.

Whole sign-off run W4
---------------------

Run W4 is ``signoff run signoff/corvo_jd.toml -j 8 --record --out build/signoff/full`` on D10's
final database, started by hand after the own checks, as ``make signoff`` would have started it
(the chain stopped at the own checks, see above). It took about 40 minutes, 2,331 s of it in
drc. Its figures were written to ``runs/signoff.csv``::

   SIGNOFF FAIL corvo_jd (not signed off): 26 passed; failed: clocks; open: slack, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

==========  ===============================================================  ==========================
Check       Result in W4                                                     Cause
==========  ===============================================================  ==========================
slack       setup -3.591 ns at ss in func mode, 121 of 14,307 endpoints,     detoured net, tree spread
            91.45 ns in all; hold -0.036 ns at ff, -0.017 ns at ss,
            -0.010 ns at tt, two paths ``u_seq`` to ``u_loader``, both modes
electrical  68 slew pins at ss, worst ``clkbuf_canc_0_0/A`` 0.839 ns (a         canceller branch's wire
            clock tree net); capacitance passes                              from its gate
clocks      core_clk port registers spread over 0.524 ns at ss (at most      tree spread
            0.5), ``u_seq.accept_header_reg`` early at 3.065 ns
==========  ===============================================================  ==========================

Every other check passes, among them antenna (W3 had 2 nets), rtl, equiv, lvs, drc (density not
checked), gatesim, crossings, power (162.4 mW, estimate), ir (1.41 mV on VPWR and 1.47 mV on
VGND, 0.08% each, estimate), goals (die_area_um2 8,645,200 um2 against at most 8,650,000) and
bench, mutants and coverage. Slack and electrical were listed in ``signoff/pending``; the clocks
item was not, and is listed now.

Against W3, the fixes of this record closed the antenna nets, the SRAM output load and 241 of
the 309 slew pins, and brought the loop's reserve to within 0.08 ns of its target. They left
setup worse, because the tree as first rebuilt spreads its arrivals over 1.04 ns after routing
and because the global route detoured nets through a congested strip beside ``u_sd``, and hold
now misses on two paths into ``u_loader``.

What was not done
-----------------

* The tree stage of C9f (commit 4e27b0e), which keeps delay off single-level groups, has not run
  on the current netlist. Neither has the tree with inverters, which the same trials suggest
  could bring the mean arrival to about 3.0 ns.
* The congested strip beside ``u_sd`` was not given a soft blockage or a density limit.
* ``u_mac.filter_user`` (35 failing endpoints in W3) still drives both accumulator banks' selects.
* The ECO stage (eco_stage.rst) is not in the chain to the final database: on D9 its rerouted nets
  still detoured and its own check rejected the result.
* The loop's placement constraint (a region for the loop's cells) was not tried, and the
  route margin for the loop's budget (+0.37 ns placed, -0.61 ns of WNS) was not taken.
