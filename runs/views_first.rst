Hand-off views of D9
====================

Run V1 writes the hand-off views of the routed layout of run D9 with the views stage of commit
9c575e4. It ran on a copy of D9's final database, netlists and SPEF files, in a build folder of
its own, on 4 threads. The typical corner was extracted with the kit's nominal rules by
``flow/extract.tcl``, as the final stage now does for every view corner, and the views stage's
scripts were then run one after the other with the environment that the Makefile exports,
followed by ``make view-check``. The final stage itself was not run again, so its rule with three
corners has not run whole.

Before this change the stage wrote Liberty and SPEF at ss_100C_1v60 and ff_n40C_1v95 only, and
one SDC for functional mode, written from the slow corner's session. That SDC had lost the
outside drivers, which the Liberty sessions leave out on purpose, and carried the zero source
latency that those sessions add. Each mode's SDC now comes from a session of its own with the
three corners and their parasitics loaded, and the Liberty views still come from one session a
corner.

Constraints read alone
----------------------

``make view-check`` read each SDC in OpenSTA with only the kit's cell Liberty of the corner, the
SRAMs' Liberty, the netlist and the corner's SPEF. Every session read its file without a warning
beyond the black boxes of the fill and tap cells, and gave the slack of sign-off run W3::

   view-check: func at ss_100C_1v60, 2 clocks, setup -1.954 ns, hold 0.178 ns
   view-check: func at tt_025C_1v80, 2 clocks, setup 3.371 ns, hold 0.027 ns
   view-check: func at ff_n40C_1v95, 2 clocks, setup 4.675 ns, hold 0.020 ns
   view-check: shift at ss_100C_1v60, 2 clocks, setup 15.535 ns, hold 0.178 ns

=================  ==================  ==================  ==================
Mode and corner    Setup in V1         Setup in W3         Hold in V1 and W3
=================  ==================  ==================  ==================
func, ss           -1.954 ns           -1.954 ns           +0.178 ns
func, tt           +3.371 ns           +3.367 ns           +0.027 ns
func, ff           +4.675 ns           +4.675 ns           +0.020 ns
shift, ss          +15.535 ns          +15.535 ns          +0.178 ns
=================  ==================  ==================  ==================

The 4 ps at tt come from the parasitics, which sign-off extracts itself. The check failed, as it
must, on ``constraints/corvo_jd_func.sdc`` itself (it sources a file and uses variables) and on a
copy of the written SDC with one reference register renamed::

   Error 130: corvo_jd_func.sdc line 286, pin  not found.
   view-check: .../views/corvo_jd_func.sdc fails to read at ss_100C_1v60

A first form of ``flow/view_sdc.tcl`` read the SRAM views once for all corners, which OpenSTA
refuses with several corners (STA-0103). Read once a corner, the views give each SRAM derate
three times in the written SDC, so the script drops the repeated lines (8 in each mode).

Timing views
------------

Clock to output of ``sym_tvalid`` at 10 fF, and setup and hold of ``prm_tvalid``, from the three
views (rise and fall, estimates):

=====================  ==============  ==============  ==============
Arc                    ss_100C_1v60    tt_025C_1v80    ff_n40C_1v95
=====================  ==============  ==============  ==============
sym_tvalid clock to Q  6.315 / 6.336   3.520 / 3.498   2.312 / 2.297
prm_tvalid setup       1.195 / 0.937   0.305 / 0.132   0.040 / 0.021
prm_tvalid hold        3.739 / 3.773   2.134 / 2.166   1.476 / 1.454
=====================  ==============  ==============  ==============

The fast view's clock to output is about a third of the slow view's, so the fast view does not
carry the slow clock-to-output. The abstract was written again and is the same as before (notch
from 2,267.80, 1,531.36 to the corner of a 3,395.72 x 2,545.92 um die, 8 layers obstructed over
the L).

The paths between the two clocks, read in the same sessions, set the skew that the block
tolerates between its clock pins:

==========================  =========  =========  =========  =========
Paths, func mode            Setup ss   Hold ss    Hold tt    Hold ff
==========================  =========  =========  =========  =========
core_clk to cfg_clk         9.071      0.596      0.376      0.219
cfg_clk to core_clk         8.606      1.083      0.390      0.185
==========================  =========  =========  =========  =========

Not checked: the views were not read by a top level, since none exists, and no other tool than
OpenSTA and OpenROAD read them. The Liberty views cover functional mode only.
