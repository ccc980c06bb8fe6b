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
