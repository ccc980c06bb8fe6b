ECO stage on the routed block
=============================

Run E9 is ``flow/eco.tcl`` of commit d1691e9 on D9's routed database (8_route.odb with its SPEF at
both corners), run with 4 threads from the Makefile's environment in a build folder of its own.
It repairs the routed block on its extracted parasitics, routes the changes, and then the
extracted result is compared with D9's by ``flow/eco_check.tcl``.

Failure on D9: placement check
------------------------------

The first ECO run on D9 stopped after the repair, in the check at the end of detailed placement::

   [WARNING DPL-0011] Padding check failed (1).
    _132771_
   [ERROR DPL-0033] detailed placement checks failed.

``_132771_`` is a ``conb_1`` tie cell, and ``ANTENNA_3491`` (a ``diode_2``) abuts it on the right.
The antenna rounds of the route stage place diodes without the tie cells' padding, and the
ECO then padded every tie cell, locked ones included, so the placer's own check failed on a pair
that it may not move. W3's deck found no DRC violation there. The stage now pads only the tie
cells that nothing abuts yet (118 of 119 on D9).

Failure on D6: detours of the incremental route
-----------------------------------------------

D6's ECO logs were not kept, so its detours (``_033027_`` from 137 to 2,993 um) could not be
traced again. What was measured on D9's routed database instead:

- The global router skips every net that keeps its wires and takes those wires as obstructions.
  A global route of the untouched database routed no net, and its grid had 24% less capacity on
  met1, 23% on met2 and 13% on met3 than at global route (met2 1,160,553 against 1,501,544 in
  G9). So the grid is full where the block is routed, and a rerouted net must fit into what the
  other wires leave.
- In incremental mode started before the repair, as the stage was written, that grid also kept
  the old wires of the nets that were to be routed again. On 162 canceller nets and on 1,476
  solver nets whose wires were destroyed, the incremental and the plain route gave the same
  result (no guide more than 28 um outside its pins' box), so this alone does not explain D6.
- The repair itself was unbounded. On D9 it reported 787 violating endpoints, the worst at an
  antenna diode (``ANTENNA_3510/DIODE``, -4.297 ns): the loop budget ``set_max_delay -from`` the
  decision registers had no ``-to``, so the diodes on their nets became endpoints without a capture
  clock. It changed about 1,000 cells on D9 and 2,700 on D6, whose rerouted nets crowd the same
  full region.

The stage now destroys the wires of the changed nets first and routes them with a plain global
route, which routes only the nets without wires. Only nets of added, resized or moved cells, and
nets whose connections changed, are routed again. The loop budget ends at register data pins.
The repair sizes before it buffers, keeps register sizes and clock drivers, and stops before
routing when more than ``ECO_CELL_LIMIT`` (750) cells are changed. A first trial with a limit of
500 stopped there, and so did one at 700 (719 cells), which showed that the repair's
``-max_iterations`` does not bound the cells that it changes.

The trials also showed that counting cells with only swapped pins as changed took their clock
nets along (3,174 nets to route, 1,967 without them). That was fixed before run E9.

Run E9
------

The repair changed 719 cells: 175 added, 544 resized, 0 moved and 0 removed, with 695 more
cells rewired only. On the estimate (extracted nets, placement parasitics on the changed
ones) it took setup at ss from -1.954 to -0.734 ns. The largest legalization displacement was
190.2 um. The global route of the 1,967 changed nets ended with an overflow of 5, and 85 of them
had guides more than 20 um outside their pins' box (the worst 255.1 um, ``net27157``). Detailed
routing ended with 0 violations after 8 passes in about 17 minutes. It left 31 antenna nets,
and one antenna round removed them.

The stage then stopped on a fault of its own (a wire length comparison, dropped in d1691e9)
before it wrote its database. The antenna rounds were run again from its first routed database
(8_eco_1_route.odb) in a session of their own, which is not how ``make eco`` runs them.

The check failed, as it must, and 8_eco.odb was not written::

   eco: the ECO left the block worse than it was routed: ss_100C_1v60 setup WNS,
   ss_100C_1v60 setup TNS, capacitance violations

========================  =================  =================  =================
Figure                    D9 (routed)        E9 estimate        E9 extracted
========================  =================  =================  =================
Setup WNS / TNS at ss     -1.954 / -136.3    -0.734 / -24.5     -4.981 / -291.4
Hold WNS at ss / ff       +0.178 / +0.020    +0.273 / +0.050    +0.246 / +0.045
Setup WNS at ff           +4.675             +4.675             +4.670
Slew violations           309                n/a                115
Capacitance violations    1                  n/a                8
Antenna nets              2                  n/a                1
Router violations         0                  n/a                0
========================  =================  =================  =================

Hold TNS was 0 at both corners before and after, and setup TNS at ff 0. The cells changed are
790 with the 71 diodes of the antenna rounds.

The worst extracted path runs from ``u_canc.digits_q[138]_reg`` to ``u_canc.next_im_q[130]_reg``,
and its nets are the rerouted ones::

   3    0.176    2.563    2.453    7.867 ^ u_canc.digits_q[138]_reg/Q (sky130_fd_sc_hd__sdfxtp_1)
   2    0.155    1.684    1.413   13.817 ^ _122251_/Y (sky130_fd_sc_hd__xnor2_4)

``_122251_`` was resized from ``xnor2_2`` and moved 3.2 um. Its output net ``_057318_`` has three
pins within a box of 4 by 71 um. It had 6 guides and 92.9 um of wire in D9, and 44 guides and
698.2 um of wire after the ECO, with 150.4 fF against 20.6 fF at ss. ``net26911`` went from 225.2 to
632.1 um. So the global route of the changed nets still detours them, without the old wires of
those nets in its grid. The kept wires block whole tracks of each gcell that they cross, stubs
included, and the canceller's region, where the repair puts most of its changes, has no capacity
left on that grid. The guide report before detailed routing counted 85 nets more than 20 um
outside their pins' box, and it misses most of the detour, since the detour of ``_057318_``
stays near the box.

The next attempt is to route the changed nets with ``global_route -infinite_cap``, so that they
take their shortest guides and detailed routing settles the real conflicts, and to judge it by
the wire length of the rerouted nets against D9's. It was not run.

What was not checked
--------------------

Because the check fails on D9, ``make eco`` stops, and the final stage, which now reads
8_eco.odb, cannot run in a build folder until the ECO passes. ``make eco`` was not run end to end: the extractions and the check were run by hand with the
Makefile's environment, since the stamps of D9's folder name another build folder. The final
stage was not run on 8_eco.odb, and no ``signoff`` run was made on the result. The figures are
the flow's own extraction and timing, not sign-off's.
