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
