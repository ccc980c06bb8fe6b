# Corvo-JD

Corvo-JD is the joint detector of one carrier in a TD-SCDMA uplink base-station receiver. It separates up to four virtual-MIMO pairs of users from eight antenna streams by spatial MMSE combining and block decision-feedback joint detection, and sends 6-bit soft decisions for 32 code channels to the decoder. It is a hard block on sky130hd at 75 MHz with nine SRAM macros, placed three times on the uplink baseband chip.

![Routed layout](doc/layout.png)

Final database of run E22 (runs/closure_round3.rst), the third ECO round, drawn by `make picture-final` at commit 76e4967: registers coloured by unit (MAC array blue, canceller orange, solver red), other logic cells grey, fill, decap and diode cells left out, the SRAMs as grey blocks and the notch hatched at the northeast. Wires are not drawn.

The base revision is signed off: the whole `signoff` run W10 on its final database ends in `SIGNOFF PASS` (commit 76e4967, runs/closure_round3.rst), with setup +0.027 ns at ss, hold met at every corner, no pin over the slew or capacitance limits, no antenna net, and the kit's DRC and LVS clean with the SRAMs as black boxes. The final database comes from three ECO rounds on the routed block, each on the last one's extraction: the first (run E17) repairs with useful skew on single registers, the second (E20) repeats two long clock nets and sizes setup paths, and the third (E22) delays the capture clocks of the last two failing canceller registers and repeats one long signal net. The own checks pass, with the solver loop's reserve at +2.919 ns. W10 ran on the database that the chain built step by step, and a whole `make signoff` from a clean checkout has not yet been run on this commit. The damped-feedback ECO revision is signed off too: run DF20, `make signoff-eco SIGNOFF_FLAGS=--record` at commit c71a5ba on the base's final database, ends in `SIGNOFF PASS` (runs/eco_layout.rst), with setup +0.017 ns at ss, hold +0.032 ns at ff, no pin over the slew or capacitance limits, 296 cells changed against the limit of 300, the frozen check of ports, pins, outline and clock tree passing, drc, lvs, equiv and rtl clean, and the own checks passing with the solver loop's reserve at +0.426 ns. The revision's RTL, model and testbench are patches in eco/; its layout stage (`make eco-layout`) changes the netlist on the base's routed database, routes the change, and then sizes the new cells once more on the routed layout's own extraction, with every cell of the base held. Release 1.0 is not marked. A `make signoff` on a clean checkout of commit 049f0d1 (runs R1 and R1E, runs/release.rst) rebuilt the base revision and signed it off: `SIGNOFF PASS`, 28 passed, and 29 passed in a second run with `--release`, with setup +0.005 ns at ss, hold +0.035 ns at ff, the own checks passing and the loop's reserve at +2.922 ns. Its second ECO round changed other cells than E20's did, so W10's database cannot be rebuilt from the committed files, and R1's can. The ECO half of that run stopped before its views and sign-off, on a stamp that lacked a prerequisite, and its layout on R1's base reads setup -0.007 ns on a canceller path of the base that no new cell reaches. Commit 0d9e729 mends the prerequisite and lets the ECO's sizing round size base cells of the worst path with the cells that the limit leaves (trial P21 on R1E's routed layout: one buffer of the base resized in place, 297 cells, setup +0.043 ns and hold +0.032 ns on its own extraction), and `make signoff` at that commit in the release checkout (R2) signed the base off again and built the ECO layout on R1's base with the same figures as P21 (setup +0.043 ns); the session ended before the ECO revision's views, own checks and sign-off, so it has not been signed off on R1's base. Every timing figure rests on the SRAMs' typical-only views, so it is an estimate.

## RTL freeze

The RTL was frozen at commit 840336d. Any later change to the RTL needs a reason from a report, a review finding or a failing test, and is recorded in runs/. One such change has been made, at commit 8b00538: each canceller row has its own `init_upper_q` select register, because the single register started the worst paths of run W3 (runs/closure.rst).

## Targets and results

| Target | Requirement | Measured | Run | Commit |
|---|---|---|---|---|
| core_clk setup | 75 MHz (13.333 ns) at ss_100C_1v60 with 5% OCV, no negative slack | sign-off WNS +0.027 ns, 0 of 14,307 endpoints failing (W10 on E22), met; +0.005 ns in R1, the clean-checkout rebuild at 049f0d1 (runs/release.rst), met; -0.089 ns on E20 (W9), -0.364 ns on E17 (W8) and -1.324 ns on the routed D14 (W6); worst path on the canceller's multiply-accumulate (`u_canc.digits_q[22]` to `u_canc.upper_re_q[19]`), about 12.6 ns of logic | runs/closure_round3.rst, W10 | 76e4967 |
| Solver loop reserve | 2.5 ns of setup slack on every path through the decision registers and the four damping points | +2.919 ns from and into the registers, band update +3.103, window +9.740, previous-symbol operand +3.937 (`make loop-reserve` on E22's final database, W10's own checks), met; R1: +2.922, +3.103, +9.865, +3.991 | runs/closure_round3.rst, W10 | 76e4967 |
| Hold | no negative slack at ss_100C_1v60 and ff_n40C_1v95, 50 ps uncertainty | met in W10 in both modes: +0.035 ns at ff, +0.206 ns at ss; R1: +0.035 ns at ff, +0.205 ns at ss | runs/closure_round3.rst, W10 | 76e4967 |
| cfg_clk | 37.5 MHz, core_clk divided by two, timed with core_clk | cfg_clk register mean 0.049 ns before core_clk's at ss and 0.156 ns at ff (`make clock-report` in W10's own checks); worst register clock pin slew 123.4 ps at tt; sign-off's clocks check passes (W10) | runs/closure_round3.rst, W10 | 76e4967 |
| Shift mode | 25 MHz on both clocks, full scan | 16 chains (15 of 459 or 460 flops on core_clk, 41 on cfg_clk) shifted in a gate simulation by `make scan-shift` on E22's final database; shift-mode setup and hold pass in W10 | runs/closure_round3.rst, W10 | 76e4967 |
| Clock uncertainty | setup 0.4 ns, hold 50 ps | in both SDC files; the early sign-off's sdc check passes | make ci | 840336d |
| Port budgets | ant 6.0 ns, prm 4.7 ns, sym 5.3 ns, cfg 13.3 ns, buf_2 driver, 10 fF | in the SDC, counted from the mean register arrival after the tree; sign-off's sdc, constrained and clocks checks pass (W3) | runs/signoff_whole.rst, W3 | 97f056b |
| Utilization | 45% over the L (cells with taps, plus macros) | 45.9% on the final database (E22, `make check-utilization` in W10's own checks) | runs/closure_round3.rst, W10 | 76e4967 |
| Outline | an L, notch at the northeast of about a third of the width and two fifths of the height; die_area_um2 at most 8,650,000 | die 3,395.72 x 2,545.92 um (8,645,200 um2), notch blocked on every layer and cut from the rows; sign-off's goals check passes (W10) | runs/closure_round3.rst, W10 | 76e4967 |
| Pins | ant west, prm on the notch's inner edges, sym south, cfg east below the notch | placed by flow/pin_place.py, held by the floorplan check | make ci | 840336d |
| Layers | signals on met1 to met4, grid on met4 and met5 | routed on met1 to met4, grid on met1, met4 and met5 (W10's routing check passes) | runs/closure_round3.rst, W10 | 76e4967 |
| Static IR drop | 2.5% per rail, each SRAM at 8 mW | 0.084% on VPWR (1.51 mV) and 0.167% on VGND (3.00 mV) in W10; sign-off's ir check passes, estimate | runs/closure_round3.rst, W10 | 76e4967 |
| Power | no limit stated; 8 mW for each SRAM | 164.3 mW on the bench's workload at tt_025C_1v80, an estimate (W10) | runs/closure_round3.rst, W10 | 76e4967 |
| SRAM read data | registered on arrival | in the wrappers, each read-data register placed beside its dout pin (worst dout load 6.95 fF placed, P11); `make sram-reads` passes on E22 (W10's own checks) | runs/closure_round3.rst, W10 | 76e4967 |
| SRAM pin drivers (design review R8) | a strong driver within 10 um of each address and mask pin | buf_12 about 18 um from each pin, the halo between (missed and kept), worst placed slew 0.0758 ns (P10) | runs/closure.rst, P10 | 2d72a02 |
| Slot cycles | at most 22,000 + 96,000 / LANES (38,000 at 6 lanes) | 35,780 (bench_slot_cycles) | signoff --only bench | 840336d |
| Cells | about 75,000 after synthesis (ceiling 76,000) | 74,987 after synthesis of the current netlist; 768 clock buffers after the tree (C11), 1.0% of that count | runs/closure_eco.rst | a8c25a2 |
| LANES | 8 planned, one of 6, 7, 8, 10 and 12 | 6, nearest the planned size | runs/trial_synthesis.rst | 99ef58d |
| Bench, mutants, coverage | bench passes; 26 of 30 and 14 of 20 mutants caught; 90% lines and branches | PASS in W10, 29 of 30 and 20 of 20 mutants caught; the survivor is proved equivalent by `make prove-mutant` (doc/verification.rst) | runs/closure_round3.rst, W10 | 76e4967 |
| DRC | no violation | the kit's deck finds no violation in the GDS (W10, density not checked, the SRAMs as black boxes); router 0 violations (E22) | runs/closure_round3.rst, W10 | 76e4967 |
| LVS | clean | sign-off's lvs passes, the SRAMs as black boxes (W10) | runs/closure_round3.rst, W10 | 76e4967 |
| Antenna | no violation | W10's antenna check passes; every ECO round repairs until its own check is clean (E22) | runs/closure_round3.rst, W10 | 76e4967 |
| Electrical | 0.75 ns slew, the macros' pin capacitance | no pin over the slew or capacitance limits, SRAM dout loads included (W10), met; 14 slew pins on E20 (W9) and 97 on E17 (W8) | runs/closure_round3.rst, W10 | 76e4967 |

The damped-feedback ECO revision against its own targets: run DF20, `make signoff-eco SIGNOFF_FLAGS=--record NUM_THREADS=6` at commit c71a5ba on E22's signed-off final database, whose whole sign-off ends in `SIGNOFF PASS` (runs/eco_layout.rst, runs/signoff.csv). The layout is that of commit cbd08c2; commit c71a5ba only takes the two pending rows out.

| Target | Requirement | Measured | Run | Commit |
|---|---|---|---|---|
| Function | damping of the four feedback points by three quarters, rounded toward zero, under a header-copied control bit | the ECO bench passes every base test and the workload with the bit set and clear, cycle for cycle against the model (35,780 slot cycles); mutants, coverage, equiv and rtl pass | runs/eco_layout.rst, DF20 | c71a5ba |
| Cells changed | at most 300 added, resized or moved | 296 by sign-off's count, 283 added, 7 resized and 6 moved (goals check passes); the sizing round on the extraction resizes new cells only | runs/eco_layout.rst, DF20 | c71a5ba |
| Frozen base | ports, pins, outline and clock tree kept, new sinks listed | frozen check passes, with the three new flops under except | runs/eco_layout.rst, DF20 | c71a5ba |
| Loop | setup slack at or above zero through the four damping points | loop multiplier +0.426 ns, band update +0.729 ns, previous-symbol operand +1.542 ns, window +9.739 ns (`make eco-loop-reserve`), met | runs/eco_layout.rst, DF20 | c71a5ba |
| core_clk setup | no negative slack at ss_100C_1v60 | +0.017 ns (sign-off +0.0166 ns), met; DF18 -0.299 ns and DF19 -0.056 ns before the sizing round | runs/eco_layout.rst, DF20 | c71a5ba |
| Hold | no negative slack | +0.032 ns at ff, +0.198 ns at ss, met | runs/eco_layout.rst, DF20 | c71a5ba |
| Electrical | 0.75 ns slew | no pin over the slew or capacitance limits (sign-off's electrical check, 19 of 19 items), met; DF19 had 4 slew pins on two new drivers before the sizing round | runs/eco_layout.rst, DF20 | c71a5ba |
| Antenna, DRC, LVS | clean | antenna, drc and lvs pass | runs/eco_layout.rst, DF20 | c71a5ba |
| IR drop, power | 2.5% per rail | 0.168% (ir passes), 164.4 mW at tt, estimates | runs/eco_layout.rst, DF20 | c71a5ba |
| Scan | every chain shifts, 10% balance kept | 16 chains shift on the ECO netlist, 459 to 461 flops on core_clk (own checks) | runs/eco_layout.rst, DF20 | c71a5ba |
| Views | GDS, LEF, Liberty at three corners, netlist, SPEF, SDC for each mode | written by `make eco-views`, one corner a session; the view check passes at every corner in both modes | runs/eco_layout.rst, DF20 | c71a5ba |

![ECO layout](doc/layout_eco.png)

Final database of the ECO revision, run DF20, drawn by `make picture-eco` (flow/picture.py, given the base's database as well): the logic cells that the ECO adds to E22's final database (283 by sign-off's count) in green, each drawn 6 um larger than it is so that it shows, the rest as in the picture above. Most sit in the solver (red) and beside the canceller's operand trees; those at the east edge carry the control bit from `u_csr` to the core.

## How to run

Run the checks that CI runs on every landing with:

```
make ci
```

It runs the model's tests, regenerates the test cases and compares them with the committed ones, runs `signoff run signoff/corvo_jd.toml --only lock,design,bench,mutants,coverage`, proves that the surviving mutant changes no output (`make prove-mutant`, and `make prove-mutant-bad` on an observable mutation, which must fail, about 1 minute together), takes the flow through global placement by wire length and legalization with the floorplan and scan check (and its run on a bad settings copy, which must fail), runs the ECO revision's model tests, lock, design and bench (`make ci-eco`), and runs `signoff run --early` on the legalized database. It took 10 minutes with 8 threads on a clean checkout of cbd08c2, and 12.5 minutes with 4 threads on b976445 (.ci/run, empty HOME).

Run the full build and sign-off with:

```
make signoff
```

It rebuilds the base revision from a clean checkout to GDS (`make signoff-base`: about 5 hours on 8 threads in run R1, 2 hours 6 minutes to the routed database, 71, 59 and 38 minutes in the three ECO rounds, 2 minutes for the final stage and GDS, and 43 minutes for the own checks and `signoff run`), runs the project's own checks (`make own-checks`: scan shift, four-state reset check, clock arrivals, utilization over the L, SRAM read registers, the solver loop's reserve) and then `signoff run signoff/corvo_jd.toml` whole. Once the base's GDS is written, the two halves run side by side (`make -k -j2 signoff-base signoff-eco`): the ECO revision is built on the base's final database while the base is checked and signed off (`make signoff-eco`: `make eco-layout eco-views`, the own checks and `signoff run`, 96 minutes on 6 threads in run DF20: 37 for the layout stage, 10 for the extraction and the sizing round on it, 3 for the final extraction and GDS, 12 for the views and own checks, and 34 for `signoff run`), runs the same own checks on it with the loop held to zero slack (`make eco-own-checks`) and `signoff run signoff/corvo_jd_eco.toml` whole. A failure in one revision does not stop the other; `make signoff` fails if either fails. `make signoff SIGNOFF_FLAGS=--record` also writes both runs' figures to runs/signoff.csv. `make views` writes the base's hand-off views into build/flow/views.

`make eco` is in the chain to the final database. It repairs the routed database on its own extraction at ss_100C_1v60 and ff_n40C_1v95: it clocks single registers earlier or later for useful skew (flow/eco_skew.tcl), repairs slew, setup and hold within a cell limit, routes every net globally and then in detail again, routes again on their own the nets that the route leaves with violations (flow/eco_clean.tcl, flow/eco_clear.tcl), and repairs antennas. Its result is extracted and compared with the routed database's, and is taken only if no figure is worse and no register clock pin is over the slew limit; otherwise the routed database goes on (runs/closure_eco.rst). `make eco2` and `make eco3` are two further rounds on the last round's own extraction (flow/eco_round.tcl), judged the same way, and the final stage reads 8_eco3.odb (runs/closure_round2.rst, runs/closure_round3.rst). The ECO revision's RTL, model and testbench are patches in eco/ (`make eco-sources`, checked by `make ci-eco`); its layout, extraction and GDS are written by `make eco-layout` from the base's final database: eco/damp_eco.py changes and routes the netlist, and eco/damp_post.py sizes the new cells once more on the routed layout's own extraction (runs/eco_layout.rst).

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
| tests/cases/ | stimulus and expected outputs written by the model |
| constraints/ | SDC for each mode |
| flow/ | OpenROAD and Yosys scripts for each stage |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and pending list |
| doc/ | specification, interface, floorplan, integration, verification and design review |
| runs/ | table of runs and a record of each run that decided something |
| eco/ | patches of the damped-feedback revision's RTL, model and testbench, applied by `make eco-sources` to copies in build/eco, and its layout stage on the base's routed database (`make eco-layout`) |
