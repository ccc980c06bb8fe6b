Wire parasitics for placement
=============================

The same netlist lost 1.7 ns of setup slack between the tree and global routing in run D9
(C9 -0.804 ns, G9 -1.926 ns before the repair in that stage, routed and extracted -1.954 ns at
ss_100C_1v60). Global routing estimates with the platform's per-layer values, and it came within
0.03 ns of the extracted result. Placement, the tree and the repair before routing estimate with
one per-length value, which the platform takes from met1 for signal nets (0.893 ohm/um,
0.172 fF/um) and from met3 for clock nets (0.157 ohm/um, 0.215 fF/um). Those values were too low.

The comparison below was made on D9's own databases. Each net of 6_cts was estimated from
placement with ``estimate_parasitics -placement``, and its Steiner length was taken as the
estimated wire capacitance divided by the per-length value. Each net of 8_route was measured from
its routed wire and from ``8_route_ss_100C_1v60.spef`` (wire capacitance as the timer grounds it,
and the sum of all resistors). The 20 worst setup endpoints of the routed block, with propagated
clocks, were then timed again on 6_cts through the same pins.

Routed block
------------

===========================  ==========  ==========  ============  ===================
Nets                         Count       Detour      C per Steiner  R per Steiner
                                         (sum)       length         length
===========================  ==========  ==========  ============  ===================
Signal, over 5 um            63,108      1.028       0.194 fF/um    2.44 ohm/um
Signal, 20 worst paths       366         1.043       0.212 fF/um    2.27 ohm/um
Clock, over 5 um             2,125       1.131       0.206 fF/um    2.37 ohm/um
===========================  ==========  ==========  ============  ===================

The routed signal wires run 33% on met1, 41% on met2, 21% on met3 and 4% on met4. Those of the
worst paths run 23%, 46%, 27% and 4%. The detour is small on average (median 1.01) but reaches
1.54 on ``_018298_`` in the worst path. The extracted resistance is far above the platform's met1
value because every net carries its vias and pin access, about 45 ohm whatever its length.

A straight line through each net's extracted value against its Steiner length gives:

=========================  =========================  ==========================
Nets                       Resistance                 Wire capacitance
=========================  =========================  ==========================
Signal, 20 worst paths     45 ohm + 1.31 ohm/um       -0.1 fF + 0.214 fF/um
Signal, over 1 um          39 ohm + 1.51 ohm/um       0.2 fF + 0.189 fF/um
Clock, over 1 um           95 ohm + 0.70 ohm/um       1.2 fF + 0.182 fF/um
=========================  =========================  ==========================

``flow/wire_rc.tcl`` sets the slopes of the worst paths' nets for signal nets (1.31 ohm/um,
0.214 fF/um) and those of the clock nets for the tree (0.703 ohm/um, 0.182 fF/um). The fixed
part cannot be stated to ``set_wire_rc``. Dividing the total resistance by the total length
instead (2.27 ohm/um) put 2,273 ohm on ``net25471`` against 823 ohm extracted, since the long
nets run mostly on met3. The platform's per-layer values are kept for global routing.

Check on D9
-----------

=============================================  ==========  ==========  ==========
Figure at ss_100C_1v60, func                   Old         New         Extracted
=============================================  ==========  ==========  ==========
WNS on 6_cts, propagated clocks                -0.804      -1.691      -1.954
TNS on 6_cts                                   -46.5       -253.6      -136.3
WNS on 5_place_dp, ideal clocks                -0.233      -1.150      n/a
Worst path, data from the launch register      11.800      12.770      13.059
Worst path, launch clock arrival               5.585       5.393       5.279
Worst path, capture clock arrival              4.944       4.799       4.716
Stage delay error, 386 stages, mean            -18.3 ps    +1.6 ps     0
Stage delay error, 386 stages, rms             31.2 ps     18.2 ps     0
Load error, 386 stages, mean                   -2.21 fF    +0.09 fF    0
=============================================  ==========  ==========  ==========

The extracted TNS is that of the routed block after the repairs of global routing and after
routing; global routing on the 6_cts netlist gave -395.95 ns before its repair. A stage is a
driver's cell delay and its wire delay to the next pin on the path. The longest nets of the
worst path:

================  =======  =======  ======  =====================  =====================
Net               Steiner  Routed   Detour  Load fF                Stage ps
                  um       um               old / new / extracted  old / new / extracted
================  =======  =======  ======  =====================  =====================
net25471          1001     1016     1.01    207.8 / 249.5 / 239.6  533 / 619 / 560
net4821           631      636      1.01    113.7 / 140.0 / 139.0  423 / 474 / 450
net25462          556      589      1.06    186.1 / 209.2 / 210.7  557 / 636 / 619
net25458          396      430      1.09    125.9 / 142.4 / 146.4  546 / 591 / 592
net25456          287      302      1.05    95.0 / 106.9 / 112.3   510 / 555 / 574
net25455          234      252      1.08    53.3 / 63.1 / 68.3     516 / 571 / 598
_018298_          226      347      1.54    43.2 / 52.5 / 73.9     521 / 593 / 750
_018237_          89       102      1.15    23.0 / 26.7 / 29.6     487 / 538 / 575
_018305_          89       107      1.20    17.0 / 20.7 / 25.4     467 / 549 / 632
net12715          89       100      1.12    55.5 / 59.2 / 63.0     639 / 684 / 724
Whole data path                                                    12,746 / 13,737 / 14,010
================  =======  =======  ======  =====================  =====================

What remains on the worst path comes from nets that the router took round the congestion at the
inside corner of the L (``_018298_``, ``_018305_``), which no per-length value can foresee.

Not checked
-----------

No stage was run with the new values, so their effect on the placer's net weights, on the
tree and on repair is not known. The comparison rests on the one corner ss_100C_1v60 and on one
netlist. The floorplan and power grid stages source ``flow/wire_rc.tcl`` but estimate nothing,
so their stamps leave it out.
