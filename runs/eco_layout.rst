Layout of the damped-feedback ECO
=================================

Run DF1 builds the layout of the damped-feedback revision with ``make eco-layout`` (commit
4a82713) on the base revision's routed database of this evening's rebuild. The base's
``9_final.odb`` did not exist yet when the run started, so the run took ``8_route.odb``, which the
final stage writes unchanged as ``9_final.odb``, and the base's own extraction of it at
ss_100C_1v60 and ff_n40C_1v95 as its parasitics. The run used 3 threads. Every timing figure
rests on the SRAMs' typical-only views, so it is an estimate.

How the stage works
-------------------

``eco/damp_eco.py`` runs in ``openroad -python`` and calls the flow's Tcl where it serves. It
reads the routed database and its SPEF, starts an incremental global route, and then
``eco/damp_netlist.py`` edits the netlist on OpenDB:

- The combinational logic of eco/rtl.patch is written as small Verilog modules in
  ``eco/damp_logic.v`` and mapped once by ``make eco-logic`` with the base synthesis' cells and
  dont-use list. Each six-bit damped part (``eco_damp``, 30 cells) is instantiated six times:
  the solver's real and imaginary next decision, and the canceller's lower and upper operands.
- The solver's ``decision_q`` and copies 0 to 3 take the damped decision through the buffer trees
  that repair had built, and copy 4 keeps the undamped one. The band update of the last row reads
  copy 3 in place of copy 4, as the patch's COPY table says.
- The canceller's 32 operand bits are cut after their source and before the trees that feed the
  eight rows. The sign bits 9:6 and 19:16 of the lower operand follow the damped sign.
- The three registers ``u_csr.damp_reg``, ``u_loader.hdr_damp_reg`` and ``u_canc.damp_pass_q_reg``
  are scan flops (sdfxtp_4 and sdfrtp_4). Each one is placed beside the register of its own unit
  that gives the shortest wires to its logic, takes that register's clock leaf, scan enable and
  reset, and follows it in its scan chain. The chains grow to 461, 461 and 42 flops, and the
  core_clk chains stay within 459 to 461.

Each damped part is placed beside the drivers of the bits that it takes. Where a wire must cross
the die (copy 3 to the last row, the damped signs, the damp bits between the units), one buffer
drives it. Cells that the change does not touch are held, so that repair only buffers and sizes
the new and rewired nets. The stage then legalizes the new cells with every other cell locked,
destroys the wires of the changed nets, ends the incremental global route and routes in detail.

Trials before the run
---------------------

The netlist change and legalization ran first on the base's placed, clock-tree and global-route
databases of the same rebuild (``make eco-trial``). The first trial changed 660 cells, because
the damping logic was spread along its nets and repair buffered every long wire. Clustering each
damped part beside its drivers, one buffer for each long wire, and the reset and test inputs
taken from the reset synchronizer's bypass multiplexer brought the global-route trial to 283.
Mapping the damped value with a prefix carry tree saved 0.3 ns at the same 30 cells.

On the trial netlists ``signoff run --only equiv,rtl`` passed both checks (run eco_trial3) and
``make eco-scan-shift`` passed all 16 chains. A trial in which the last row read the nearest of
copies 1 to 3, all loaded with the same damped value, saved 40 cells; equiv passed it but rtl
failed on 76 band registers, because rtl compares register by register (run eco_trial_clone), so
the stage follows the patch.

Figures of run DF1
------------------

The stage's own lines, with the base's figures before the change::

   9_eco_before: ss_100C_1v60 setup WNS -1.324 ns, TNS -14.714 ns
   9_eco_before: ff_n40C_1v95 hold WNS 0.030 ns, TNS 0.000 ns
   eco_damp: after the netlist change, 241 added, 0 resized, 0 moved, 90 rewired, 0 removed cells
   eco_damp: after the change, before repair: ss_100C_1v60 setup WNS -1.610 ns, TNS -85.705 ns
   [INFO RSZ-0038] Inserted 27 buffers in 10 nets.
   eco_damp: after the hold repair, 268 added, 0 resized, 0 moved, 90 rewired, 0 removed cells
   9_eco_legal: ss_100C_1v60 setup WNS -1.324 ns, TNS -14.714 ns
   eco_damp: 398 nets to route again
   [INFO ANT-0002] Found 19 net violations.

Of the 268 added cells, 241 come from the netlist change (the six damped parts of 30 cells
each, the enable, sign, pass, header, CTRL write and read-data logic, the three flops and the
stage's own buffers for long wires) and 27 are repair buffers. No cell of the base was resized or
moved.

========================  ===========  ============================
Figure                    Base         DF1
========================  ===========  ============================
setup WNS at ss (ns)      -1.324       -1.324 after legalization
setup TNS at ss (ns)      -14.714      -14.714 after legalization
hold WNS at ff (ns)       +0.030       +0.030 after legalization
cells added + resized     n/a          268 + 0 (limit 300)
router violations         n/a          0 after detailed route
antenna nets              0            19 after detailed route
========================  ===========  ============================

The slack figures after legalization are STA on the base's SPEF with placement estimates for the
changed nets, and the worst path is the base's own. After legalization the new paths are not the
worst ones, so the ECO's loop paths have more than -1.324 ns at that estimate.

What was not run or is open
---------------------------

The run was still in its first antenna round at the time of this record, so the extracted
figures after routing, the GDS, the loop reserve check, the scan shift simulation and
``signoff run --only frozen,equiv,rtl,slack,goals`` on the final ECO database were not run yet.
``make eco-views`` was not run. Whether the [frozen] keep ``clock_tree`` needs the three new
flops under ``except`` is not known until frozen runs.
