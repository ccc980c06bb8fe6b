Closure: the ECO stage on the routed block
==========================================

These runs take the ECO stage (``make eco``) on the routed database of run D11b
(runs/closure_routing.rst) into the chain to the final database. The stage reads the block's
own extraction at ss_100C_1v60 and ff_n40C_1v95, repairs on it, routes the block again and is
judged on a second extraction. Every stage ran at 8 threads. Timing figures rest on the SRAMs'
typical-only views, so they are estimates.

What stopped the repair in run E11b
-----------------------------------

Three findings came from the repair's own log of E11b and from the paths of D11b's final
database:

* The loop's budget was set with ``set_max_delay -to`` the decision registers, so it also held
  their SCE pins. With ``scan_en`` free for the hold repair, the scan enable tree to
  ``u_solver.decision_copy_q[28]_reg/SCE`` became the repair's worst path (-0.952 ns) and took
  its iterations. The budget now ends at the D pins only. The same line stands in the
  placement, tree and global route stages, which were not run again.
* Every failing path of D11b starts at a register whose own inputs have 3.9 ns or more to
  spare. The canceller's operand registers are clocked at 3.63 ns through ``clkbuf_canc_0``,
  which drives 0.41 pF at a slew of 0.62 ns (0.70 ns of delay), and the result registers at
  3.33 ns.
* Detailed routing of the changed nets among the block's fixed wires did not settle (284
  violations after 17 passes in E11b).

The stage therefore does three new things. It clocks earlier every branch of the tree whose
registers all keep 1 ns of setup slack at their D pins and of which one launches a failing
path, by hanging the branch's buffer one level higher (``ECO_SKEW_SLACK_NS``). Branches below
a clock gate are moved only under the gate. It takes up every wire after the repair, so that
the whole block is routed again from its guides, as in the detail route stage. And nets that
this route leaves with violations are routed again on their own (``flow/eco_clean.tcl``)
before the antenna rounds.

On D11b twelve branches moved, among them ``clkbuf_canc_0_1`` onto the canceller gate's output
(the operand registers from 3.633 ns to 2.688 ns) and ``clkbuf_mac_4_3`` onto ``mac_clk``::

   eco: clkbuf_canc_0_1 moved up to canc_clk, D slack at least 3.893 ns, Q slack -1.324 ns
   eco: clkbuf_canc_1_1_0 moved up to clknet_canc_1, D slack at least 1.735 ns, Q slack -1.226 ns
   eco: 12 branches clocked one level earlier

Run E12
-------

E12 (commit 9c4521d) routed the changed nets with unlimited global capacity, as E11b had. The
repair reached -0.188 ns at ss on its estimate, with 126 cells added and 170 resized, and the
hold repair took 76 buffers for the paths that the earlier clocks shortened. The setup repair's
worst endpoint was now ``u_cg_loader.u_icg/SCE`` (-0.661 ns), again the scan enable tree, and
its buffering pass stopped at its cap of 184 iterations.

The full detailed route did not converge. It went from 46,277 violations to 334 after 12
passes, against 30 for D11b at that pass, and the 334 were shorts, most of them against
``u_mf0`` and ``u_mf1`` on met1 to met3, where guides routed with unlimited capacity crossed the
SRAMs::

   violation type: Short
   	srcs: inst:u_mf0.u_macro net:clknet_canc_0
   	bbox = (879.5900, 545.0600) - (879.9100, 545.3200) on Layer met1

The run was stopped there.

Run E13
-------

E13 (commits f0afb3a to d67c0db) holds ``scan_en`` at 0 for the setup repair, lets the repair
size registers (every net is routed again anyway), gives the buffering pass half of the room
left, and routes the changed nets on the global route's own grid with its 10 rounds against
overflow, from an incremental route started before the edits::

   eco: after sizing for setup, 14 added, 164 resized, 0 moved, 176 rewired, 0 removed cells
   eco: after buffering for setup, 38 added, 178 resized, 0 moved, 202 rewired, 0 removed cells
   8_eco_repair: ss_100C_1v60 setup WNS -0.193 ns, TNS -0.303 ns
   8_eco_repair: ff_n40C_1v95 hold WNS 0.051 ns, TNS 0.000 ns
   eco: after the hold repair, 114 added, 178 resized, 0 moved, 269 rewired, 0 removed cells
   eco: 901 nets to route again
   eco: 63 rerouted nets have guides over 20 um outside their pins' box, worst 809.9 um (net38023)

The buffering pass ended by itself after 148 iterations, with three endpoints left on the
canceller's ``lower_re_q[21]`` and ``next_re_q[21]``. The full detailed route followed D11b's
course (43,135, 23,567, 21,540, 3,952, 750 and so on) but kept 31 violations to the end of
its 20 passes, every one on ``clknet_canc_2``, whose guide ran over ``u_gram1``. That net
carries three of the moved branches, about 800 um from its driver. Routed again on its own by
``flow/eco_clean.tcl``, globally with the stock rounds on the grid that the other wires leave,
it cleared in three passes::

   eco clean: 31 router violations on 1 signal nets
   eco clean: routing clknet_canc_2 again
   [INFO DRT-0199]   Number of violations = 0.

E13 was first run with the antenna rounds at the end of ``flow/eco.tcl``. Its first antenna
round ran all 20 passes with the 31 violations in, so the run was stopped there, the script was
split after the full route (commit d67c0db), and ``flow/eco_clean.tcl`` and the rest of the make
rule were run on E13's ``8_eco_1_route.odb``. The router's report of the 20th pass and the
figures file were put back by hand for that start, because the stopped antenna round had
overwritten them.

E13's clean route then went on to the antenna rounds: the first found 77 nets, added 121
diodes and routed to 0 violations, leaving 6 nets; the second had added 8 diodes when the
build machine was replaced and every run on it ended. No extracted figure of E13's routed
result exists. The whole chain was started again from synthesis on the new machine.
