# Corvo-JD

Corvo-JD is the joint detector of one carrier in a TD-SCDMA uplink base-station receiver. It separates up to four virtual-MIMO pairs of users from eight antenna streams by spatial MMSE combining and block decision-feedback joint detection, and sends 6-bit soft decisions for 32 code channels to the decoder. It is a hard block on sky130hd at 75 MHz with nine SRAM macros, placed three times on the uplink baseband chip.

![Routed layout](doc/layout.png)

Final database of the base revision of the mended RTL (run N2, runs/rejected_run.rst), drawn by the commands of `make picture-final` (flow/picture.py) at commit 8b450aa: registers coloured by unit (MAC array blue, canceller orange, solver red), other logic cells grey, fill, decap and diode cells left out, the SRAMs as grey blocks, hard blockages (the notch at the northeast and the macro halos) hatched red and soft placement blockages hatched blue. Wires are not drawn.

## Status

The design is not signed off by the requirements' measure, which is one uninterrupted `make signoff` from a clean checkout. Both revisions of the mended RTL (commit 2ce0645, section RTL freeze) now end in `SIGNOFF PASS`, over stages that ran in one build folder over several makes:

- Base revision: run N2 laid it out (`make final`, the three repair rounds at commit 41fc981, the port-register stage and the final stage at commit 8b450aa), and run N4, `make signoff-base SIGNOFF_FLAGS=--record NUM_THREADS=8` at commit 8b450aa on N2's database, ended in `SIGNOFF PASS corvo_jd: 29 passed`, with the own checks passing (the solver loop's reserve at +2.908 ns). Setup is +0.108 ns at ss_100C_1v60 and hold +0.024 ns at ff_n40C_1v95. Run N8's base half (`make signoff` at d1067bb) repeated N4 with the same figures. `make views` wrote its hand-off views at commit 8b450aa.
- Damped-feedback ECO revision: run N8 built it on N2's final database (N8E, commit d1067bb). Its layout stage (eco/damp_eco.py) changed 297 cells and routed clean, but its one sizing round ended 0.107 ns short of setup with 8 pins over the slew limit, and its sign-off failed. The sizing now runs in two rounds, each on the extraction of the one before (commits 27c3a16, 60c7d6f and a767e17). Run N9, `make signoff-eco SIGNOFF_FLAGS=--record NUM_THREADS=8` at commit a767e17 on N8E's routed layout, ended (as N9E) in `SIGNOFF PASS corvo_jd_eco: 30 passed`, with setup +0.094 ns at ss_100C_1v60, hold +0.024 ns at ff_n40C_1v95, 300 cells changed against the limit of 300 and the loop at +0.357 ns. Its own checks passed, and `make eco-views` wrote its views in the same run (runs/rejected_run.rst, runs N8 and N9).

signoff/pending holds one row of the project's own, which no sign-off run reads: the locked `cells = 76000` is twice the requirements' about 38,000 cells (row Cells below).

What stays open:

- One uninterrupted `make signoff` from a clean checkout, which signs the design off. On N2 the three repair rounds took 69, 30 and 31 minutes on 12 threads, the port-register stage and the final stage 15 minutes on 9, and N4's own checks and sign-off 47 minutes on 8. On N2's base the ECO layout stage took about 45 minutes and its two sizing rounds 39 on 6 threads, and the ECO views, own checks and sign-off 47 minutes on 8.
- N9E kept N8E's routed ECO layout: the layout stage's stamp changed only by the removal of the sizing round's scripts and settings, and its date was set after the new stamp by hand, so make did not run that stage again in N9.
- The ECO takes the whole limit of 300 cells (297 added, 2 resized, 1 moved), so a later change to it has no cell to spare.
- The sizing round estimates the nets of moved cells from placement. In N9E's first round that estimate read +0.096 ns where the routed layout gave -0.084 ns; the second round, which moved no cell on the worst paths, read its own result within 0.015 ns.
- In the ECO's base sizing step, a trial that shifts a cell reads its slack on the cell's old parasitics.
- eco/damp_eco.py's last incremental global route names no congestion report, so the router writes one into the working folder under a name made from a pointer (ignored by .gitignore). Once the name came out as unprintable bytes, and that file was committed by accident in f57e468 and removed in 27c3a16.
- eco/eco.mk's stamp of the ECO's final stage, build/eco/flow/stamps/final.hash, has the name that the Makefile gives the base's final stamp in a sub-make with `BUILD_DIR=build/eco/flow`, so there the two rules meet, as they already do for 9_final.gds. Only synthesis and `make view-check` run in such a sub-make, and neither asks for either target.
- `make clock-report` among the own checks reads port registers with parasitics estimated from placement, and put N2's within 0.224 ns of the mean where sign-off's extraction read 0.773 ns (run N3), so it does not stand in for sign-off's clocks check.
- The port-register stage (flow/eco_ports.tcl) repeats the rounds' legalization and routing steps in a script of its own.
- The strong SRAM pin drivers sit about 18 um from their pins, not within 10 um (design review R8, missed and kept).
- The kit's DRC deck does not check density, and DRC and LVS treat the SRAMs as black boxes.
- The late sink bench (tests/cases/late_sink), which alone has the packer read `u_sd` while the next field's decision feedback runs and makes a first solve wait for it, is an extra bench: the sign-off counts it in mutants and coverage but not at a release, and the ECO revision's configuration does not run it. The locked main bench has no such run (doc/verification.rst, Late sink bench).

Every timing, power and IR figure rests on the SRAMs' typical-only views, so it is an estimate.

## Release 1.0

Release 1.0 is commit f1b4ac6 (tag v1.0), of the RTL before the mend. `make signoff SIGNOFF_FLAGS=--record NUM_THREADS=8` on a clean clone, with an empty HOME, rebuilt both revisions to GDS over five sittings in one folder and ended in `SIGNOFF PASS` for each (runs/release.rst, runs R1 to R3): `SIGNOFF PASS corvo_jd: 28 passed` for the base, setup +0.005 ns, hold +0.035 ns, loop reserve +2.922 ns; `SIGNOFF PASS corvo_jd_eco: 29 passed` for the ECO revision, built on that base by eco/damp_eco.py at commit 0d9e729 with 297 cells changed, setup +0.043 ns, hold +0.032 ns, loop slack +0.415 ns. The tables below are of the mended RTL, and release 1.0's figures stand in runs/release.rst.

## RTL freeze

The RTL was frozen at commit 840336d. Any later change to the RTL needs a reason from a report, a review finding or a failing test, and is recorded in runs/. Two such changes have been made. At commit 8b00538 each canceller row got its own `init_upper_q` select register, because the single register started the worst paths of run W3 (runs/closure.rst). At commit 2ce0645 the MAC array's effective-channel run keeps the group count of the block that started it, because a header that arrived during a rejected block's run changed the run's length, and the next slot started off its schedule or lost its decisions (runs/rejected_run.rst).

## Targets and results

The base revision against the requirements: run N4, `make signoff-base SIGNOFF_FLAGS=--record NUM_THREADS=8` at commit 8b450aa on N2's final database, which ends in `SIGNOFF PASS corvo_jd: 29 passed` (runs/rejected_run.rst, runs/signoff.csv). N2's repair rounds ran at commit 41fc981 and its port-register and final stages at 8b450aa. Run N8's base half, at commit d1067bb, gave the same result and figures.

| Target | Requirement | Measured | Run | Commit |
|---|---|---|---|---|
| core_clk setup | 75 MHz (13.333 ns) at ss_100C_1v60 with 5% OCV, no negative slack | sign-off WNS +0.108 ns (+0.107867), met; worst path on the canceller's multiply-accumulate (`u_canc.digits_q[36]` to `u_canc.upper_im_q[43]`); N2's rounds: -0.083 ns routed, +0.099, +0.106 and +0.108 ns after the three repair rounds on their own extraction | runs/rejected_run.rst, N4 (N2) | 8b450aa |
| Solver loop reserve | 2.5 ns of setup slack on every path through the decision registers and the four damping points | +2.908 ns from and into the registers, band update +3.116, window +7.504, previous-symbol operand +6.115 (`make loop-reserve` in the own checks), met | runs/rejected_run.rst, N4 (N2) | 8b450aa |
| Hold | no negative slack at ss_100C_1v60 and ff_n40C_1v95, 50 ps uncertainty | +0.024 ns at ff (`u_solver.g_band[1].term_q[101]` to `term_q[4]`), +0.224 ns at ss in function mode and +0.291 ns in shift mode, met | runs/rejected_run.rst, N4 (N2) | 8b450aa |
| cfg_clk | 37.5 MHz, core_clk divided by two, timed with core_clk | cfg_clk register mean 0.008 ns before core_clk's at ss and 0.139 ns at ff (`make clock-report`); worst register clock pin slew 122.1 ps at tt; sign-off's clocks check passes, port registers at most 0.394 ns from their mean at ss against 0.5 ns | runs/rejected_run.rst, N4 (N2) | 8b450aa |
| Shift mode | 25 MHz on both clocks, full scan | 16 chains (15 of 460 flops on core_clk, 41 on cfg_clk) shifted in a gate simulation by `make scan-shift`; shift-mode setup +17.415 ns and hold +0.024 ns | runs/rejected_run.rst, N4 (N2) | 8b450aa |
| Clock uncertainty | setup 0.4 ns, hold 50 ps | in both SDC files; the early sign-off's sdc check passes | make ci | 840336d |
| Port budgets | ant 6.0 ns, prm 4.7 ns, sym 5.3 ns, cfg 13.3 ns, buf_2 driver, 10 fF | in the SDC, counted from the mean register arrival after the tree; sign-off's sdc, constrained and clocks checks pass | runs/rejected_run.rst, N4 (N2) | 8b450aa |
| Utilization | 45% over the L (cells with taps, plus macros) | 46.0% on the final database (`make check-utilization`) | runs/rejected_run.rst, N4 (N2) | 8b450aa |
| Outline | an L, notch at the northeast of about a third of the width and two fifths of the height; die_area_um2 at most 8,650,000 | die 3,395.72 x 2,545.92 um (8,645,231 um2), notch blocked on every layer and cut from the rows; sign-off's goals check passes | runs/rejected_run.rst, N4 (N2) | 8b450aa |
| Pins | ant west, prm on the notch's inner edges, sym south, cfg east below the notch | placed by flow/pin_place.py, held by the floorplan check | make ci | 840336d |
| Layers | signals on met1 to met4, grid on met4 and met5 | routed on met1 to met4, grid on met1, met4 and met5 (routing check passes) | runs/rejected_run.rst, N4 (N2) | 8b450aa |
| Static IR drop | 2.5% per rail, each SRAM at 8 mW | 0.116% on VPWR (2.08 mV) and 0.130% on VGND (2.33 mV); sign-off's ir check passes, estimate | runs/rejected_run.rst, N4 (N2) | 8b450aa |
| Power | no limit stated; 8 mW for each SRAM | 163.9 mW on the bench's workload at tt_025C_1v80, 108.2 mW of it in the SRAMs, an estimate | runs/rejected_run.rst, N4 (N2) | 8b450aa |
| SRAM read data | registered on arrival | in the wrappers, each read-data register placed beside its dout pin; `make sram-reads` passes | runs/rejected_run.rst, N4 (N2) | 8b450aa |
| SRAM pin drivers (design review R8) | a strong driver within 10 um of each address and mask pin | buf_12 about 18 um from each pin, the halo between (missed and kept), worst placed slew 0.0758 ns (P10) | runs/closure.rst, P10 | 2d72a02 |
| Slot cycles | at most 22,000 + 96,000 / LANES (38,000 at 6 lanes) | 35,780 (bench_slot_cycles) | runs/rejected_run.rst, N4 (N2) | 8b450aa |
| Cells | about 38,000 | 74,978 after synthesis (sign-off's synth_cells), about 1.97 times the requirement, missed. The canceller and the solver alone take about 39,000 cells, so every allowed LANES value lies above 38,000 (runs/trial_synthesis.rst) | runs/rejected_run.rst, N4 (N2) | 8b450aa |
| LANES | 8 planned, one of 6, 7, 8, 10 and 12 | 6, nearest the planned size | runs/trial_synthesis.rst | 99ef58d |
| Bench, mutants, coverage | bench passes; 26 of 30 and 14 of 20 mutants caught; 90% lines and branches | PASS with the new malformed case, 29 of 30 and 20 of 20 mutants caught, 99.8% of lines and 99.5% of branches. The survivor is proved equivalent by `make prove-mutant` (doc/verification.rst) | runs/rejected_run.rst, N4 (N2) | 8b450aa |
| DRC | no violation | the kit's deck finds no violation in the GDS (density not checked, the SRAMs as black boxes); router 0 violations | runs/rejected_run.rst, N4 (N2) | 8b450aa |
| LVS | clean | sign-off's lvs passes, the SRAMs as black boxes | runs/rejected_run.rst, N4 (N2) | 8b450aa |
| Antenna | no violation | sign-off's antenna check passes; every repair round and the port-register stage repair until their own check is clean | runs/rejected_run.rst, N4 (N2) | 8b450aa |
| Electrical | 0.75 ns slew, the macros' pin capacitance | no pin over the slew or capacitance limits, SRAM dout loads included (electrical check, 19 of 19 items), met | runs/rejected_run.rst, N4 (N2) | 8b450aa |

The damped-feedback ECO revision against its own targets: run N9E, `make signoff-eco SIGNOFF_FLAGS=--record NUM_THREADS=8` at commit a767e17 on N8E's routed ECO layout (commit d1067bb) over N2's final database, which ends in `SIGNOFF PASS corvo_jd_eco: 30 passed` (runs/rejected_run.rst, runs/signoff.csv).

| Target | Requirement | Measured | Run | Commit |
|---|---|---|---|---|
| Function | damping of the four feedback points by three quarters, rounded toward zero, under a header-copied control bit | the ECO bench passes every base test and the workload with the bit set and clear, cycle for cycle against the model (35,780 slot cycles); mutants (96.7%, 100% of the control mutants), coverage (99.8% of lines, 99.5% of branches), equiv, rtl and gatesim pass | runs/rejected_run.rst, N9E | a767e17 |
| Cells changed | at most 300 added, resized or moved | 300 by sign-off's count: 297 added, 2 resized and 1 moved (goals check passes); the sizing rounds resized two buffers of the base, `place17613` (buf_2 to buf_4, in place) and `place34083` (buf_4 to buf_6, shifted west by its growth) | runs/rejected_run.rst, N9E (N8E) | a767e17 (d1067bb) |
| Frozen base | ports, pins, outline and clock tree kept, new sinks listed | frozen check passes: 0 changes, with the three new flops under except; 887 nets routed again | runs/rejected_run.rst, N9E | a767e17 |
| Loop | setup slack at or above zero through the four damping points | loop multiplier +0.357 ns, band update +2.298 ns, previous-symbol operand +2.987 ns, window +7.463 ns (`make eco-loop-reserve`), met | runs/rejected_run.rst, N9E | a767e17 |
| core_clk setup | no negative slack at ss_100C_1v60 | +0.094 ns (+0.093737, `u_canc.column_tag_q[15]` to `u_canc.g_row[7].operand_upper_q[11]`), met; N8E, with one sizing round, read -0.107 ns | runs/rejected_run.rst, N9E | a767e17 |
| Hold | no negative slack | +0.024 ns at ff, +0.225 ns at ss in function mode and +0.290 ns in shift mode, met | runs/rejected_run.rst, N9E | a767e17 |
| Electrical | 0.75 ns slew | no pin over the slew or capacitance limits (sign-off's electrical check, 19 of 19 items), met; N8E had 8 pins over | runs/rejected_run.rst, N9E | a767e17 |
| Clocks | port registers within 0.5 ns of their clock's mean | at most 0.396 ns at ss (clocks check, 16 of 16 items) | runs/rejected_run.rst, N9E | a767e17 |
| Antenna, DRC, LVS | clean | antenna, drc and lvs pass (density not checked, SRAMs as black boxes) | runs/rejected_run.rst, N9E | a767e17 |
| IR drop, power | 2.5% per rail | 0.132% on VGND (2.38 mV), 0.115% on VPWR (2.08 mV) (ir passes), 164.1 mW at tt, estimates | runs/rejected_run.rst, N9E | a767e17 |
| Scan | every chain shifts, 10% balance kept | 16 chains shift on the ECO netlist, 460 or 461 flops on core_clk, 42 on cfg_clk (own checks) | runs/rejected_run.rst, N9E | a767e17 |
| Views | GDS, LEF, Liberty at three corners, netlist, SPEF, SDC for each mode | written by `make eco-views` inside `make signoff-eco`, one corner a session; the view check passes at every corner in both modes (setup 0.094 ns, hold 0.225 ns at ss; hold 0.024 ns at ff; shift setup 17.412 ns) | runs/rejected_run.rst, N9E | a767e17 |

![ECO layout](doc/layout_eco.png)

Final database of the ECO revision on N2's base (N9E), drawn by the commands of `make picture-eco` at commit a767e17 (flow/picture.py, given the base's database as well): the logic cells that the ECO adds to N2's final database (297 by sign-off's count) in green, each drawn 6 um larger than it is so that it shows, the rest as in the picture above. The largest group sits at the canceller's southwest corner beside its operand registers, others in the solver (red) and in the channel south of the canceller; those at the east edge carry the control bit from `u_csr` to the core.

## How to run

Run the checks that CI runs on every landing with:

```
make ci
```

It runs the model's tests, regenerates the test cases and compares them with the committed ones, runs `signoff run signoff/corvo_jd.toml --only lock,design,bench,mutants,coverage`, proves that the surviving mutant changes no output (`make prove-mutant`, and `make prove-mutant-bad` on an observable mutation, which must fail, about 1 minute together), runs the late sink bench on a copy of the RTL with a planted fault in the canceller, which it must catch (`make late-bench-bad`, about 45 s), takes the flow through global placement by wire length and legalization with the floorplan and scan check (and its run on a bad settings copy, which must fail), runs the ECO revision's model tests, lock, design and bench (`make ci-eco`), and runs `signoff run --early` on the legalized database. It took 10 minutes with 8 threads on a clean checkout of cbd08c2, and 12.5 minutes with 4 threads on b976445 (.ci/run, empty HOME).

Run the full build and sign-off with:

```
make signoff
```

It rebuilds the base revision from a clean checkout to GDS (`make signoff-base`: about 5 hours on 8 threads in run R1, 2 hours 6 minutes to the routed database, 71, 59 and 38 minutes in the three ECO rounds, 2 minutes for the final stage and GDS, and 43 minutes for the own checks and `signoff run`), runs the project's own checks (`make own-checks`: scan shift, four-state reset check, clock arrivals, utilization over the L, SRAM read registers, the solver loop's reserve) and then `signoff run signoff/corvo_jd.toml` whole. Once the base's GDS is written, the two halves run side by side (`make -k -j2 signoff-base signoff-eco`): the ECO revision is built on the base's final database while the base is checked and signed off (`make signoff-eco`: `make eco-layout eco-views`, the own checks and `signoff run`, about 2 hours 15 minutes on N2's base: about 45 minutes for the layout stage in N8E and 39 for its two sizing rounds in N9E, pinned to 6 threads, then 4 for the final extraction and GDS, 5 for the views and 42 for the own checks and `signoff run` in N9E, at 8 threads), runs the same own checks on it with the loop held to zero slack (`make eco-own-checks`) and `signoff run signoff/corvo_jd_eco.toml` whole. A failure in one revision does not stop the other; `make signoff` fails if either fails. `make signoff SIGNOFF_FLAGS=--record` also writes both runs' figures to runs/signoff.csv. `make views` writes the base's hand-off views into build/flow/views.

`make eco` is in the chain to the final database. It repairs the routed database on its own extraction at ss_100C_1v60 and ff_n40C_1v95: it takes out rebuffer cells that are the only load of a short net (flow/eco_unchain.tcl), clocks single registers earlier or later for useful skew (flow/eco_skew.tcl), repairs slew, setup and hold within a cell limit, routes every net globally and then in detail again, routes again on their own the nets that the route leaves with violations (flow/eco_clean.tcl, flow/eco_clear.tcl), and repairs antennas. Its result is extracted and compared with the routed database's, and is taken only if no figure is worse and no register clock pin is over the slew limit; otherwise the routed database goes on (runs/closure_eco.rst). `make eco2` and `make eco3` are two further rounds on the last round's own extraction (flow/eco_round.tcl), judged the same way, (runs/closure_round2.rst, runs/closure_round3.rst). `make ports` then moves each register on a port path that lies more than `ECO_PORTS_SKEW_NS` from its clock's mean arrival onto a clock net of its own branch nearer the mean, repairs hold and routes the changed nets again (flow/eco_ports.tcl), judged the same way, and the final stage reads its 8_ports.odb (runs/rejected_run.rst, section The port-register stage). The ECO revision's RTL, model and testbench are patches in eco/ (`make eco-sources`, checked by `make ci-eco`); its layout, extraction and GDS are written by `make eco-layout` from the base's final database: eco/damp_eco.py changes and routes the netlist (9_eco_route.odb), and eco/damp_post.py then sizes the new cells in `ECO_POST_ROUNDS` = 2 rounds, each a stage of its own on the extraction of the one before (build/eco/flow/round1, round2): it steps up new drivers over the slew target, sizes the new cells for setup, places each resized cell within 40 um, steps down new loads that take a base driver over the slew target, and sizes base cells of the worst setup path with the cells that the limit leaves (runs/eco_layout.rst, runs/release.rst, runs/rejected_run.rst, runs N8 and N9).

You need these tools:

- `signoff`, the project's sign-off command, which is required
- OpenROAD
- Yosys with read_slang built in, and SymbiYosys (sby) for the proof of `make prove-mutant`
- Verilator and Icarus Verilog
- KLayout, Magic and Netgen
- python3 with numpy

The flow reads the sky130A kit from `$PDK_ROOT` and the sky130hd platform files from `$FLOW_HOME`.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | top-level testbench |
| model/ | cycle-exact Python reference model and its tests |
| tests/cases/ | stimulus and expected outputs written by the model, and the late sink bench with its planted fault (late_sink/) |
| constraints/ | SDC for each mode |
| flow/ | OpenROAD and Yosys scripts for each stage |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and pending list |
| doc/ | specification, interface, floorplan, integration, verification and design review |
| runs/ | table of runs and a record of each run that decided something |
| eco/ | patches of the damped-feedback revision's RTL, model and testbench, applied by `make eco-sources` to copies in build/eco, and its layout stage on the base's routed database (`make eco-layout`) |
