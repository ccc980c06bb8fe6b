# Corvo-JD

Corvo-JD is the joint detector of one carrier in a TD-SCDMA uplink base-station receiver. It separates up to four virtual-MIMO pairs of users from eight antenna streams by spatial MMSE combining and block decision-feedback joint detection, and sends 6-bit soft decisions for 32 code channels to the decoder. It is a hard block on sky130hd at 75 MHz with nine SRAM macros, placed three times on the uplink baseband chip.

![Placed layout](doc/layout.png)

Detailed placement of run P9 (runs/signoff_whole.rst): registers coloured by unit (MAC array blue, canceller orange, solver red), other cells grey, the SRAMs as grey blocks and the notch hatched at the northeast.

The block is not signed off. The RTL, the testbench, the model and every stage of the flow from synthesis to GDS and the hand-off views are in, and the RTL is frozen (see below). The current netlist has been routed (run D9) and taken through a whole `signoff` run (W3, `SIGNOFF FAIL`: every check passes except slack, electrical and antenna). Setup at the slow corner, the solver loop's reserve after routing 309 slew pins, one SRAM output load and two antenna nets are not closed. Every timing figure rests on the SRAMs' typical-only views, so it is an estimate.

## RTL freeze

The RTL is frozen at commit 840336d (the files under rtl/ have not changed since). Any later change to the RTL needs a reason from a report, a review finding or a failing test, and is recorded in runs/. The routed runs point at one such change: a register of its own for each row's `init_upper_q` select in the canceller, whose single register starts the worst routed paths (runs/signoff_whole.rst).

## Targets and results

| Target | Requirement | Measured | Run | Commit |
|---|---|---|---|---|
| core_clk setup | 75 MHz (13.333 ns) at ss_100C_1v60 with 5% OCV, no negative slack | sign-off WNS -1.954 ns, TNS -136.3 ns, 300 of 14,293 endpoints (W3 on D9), not met; worst paths from the canceller's `init_upper_q` select; placed WNS -0.233 ns (P9) | runs/signoff_whole.rst, W3 | 97f056b |
| Solver loop reserve | 2.5 ns of setup slack on every path through the decision registers | +2.670 ns from and into the registers after placement (P9), met; +1.966 ns from them after routing (D9), not met | runs/signoff_whole.rst | 97f056b |
| Hold | no negative slack at ss_100C_1v60 and ff_n40C_1v95, 50 ps uncertainty | met in both modes at every corner in sign-off (W3); routed WNS +0.178 ns at ss, +0.020 ns at ff | runs/signoff_whole.rst, W3 | 97f056b |
| cfg_clk | 37.5 MHz, core_clk divided by two, timed with core_clk | register arrival at ss 5.238 ns mean against core_clk's 5.295 ns (core_clk registers spread over 0.513 ns), `make clock-report` on D9; sign-off's clocks check passes (W3) | runs/signoff_whole.rst, W3 | 97f056b |
| Shift mode | 25 MHz on both clocks, full scan | 16 chains (15 of 459 or 460 flops on core_clk, 41 on cfg_clk) shifted in a gate simulation by `make scan-shift` on the final database; sign-off's shift-mode timing passes (W3) | runs/signoff_whole.rst, W3 | 97f056b |
| Clock uncertainty | setup 0.4 ns, hold 50 ps | in both SDC files; the early sign-off's sdc check passes | make ci | 840336d |
| Port budgets | ant 6.0 ns, prm 4.7 ns, sym 5.3 ns, cfg 13.3 ns, buf_2 driver, 10 fF | in the SDC, counted from the mean register arrival after the tree; sign-off's sdc, constrained and clocks checks pass (W3) | runs/signoff_whole.rst, W3 | 97f056b |
| Utilization | 45% over the L (cells with taps, plus macros) | 44.7% after detailed placement (P9); 45.4% on the final database (D9) | runs/signoff_whole.rst | 97f056b |
| Outline | an L, notch at the northeast of about a third of the width and two fifths of the height | die 3,395.72 x 2,545.92 um, notch blocked on every layer and cut from the rows | make ci | 840336d |
| Pins | ant west, prm on the notch's inner edges, sym south, cfg east below the notch | placed by flow/pin_place.py, held by the floorplan check | make ci | 840336d |
| Layers | signals on met1 to met4, grid on met4 and met5 | routed on met1 to met4, grid on met1, met4 and met5 | runs/signoff_whole.rst | 97f056b |
| Static IR drop | 2.5% per rail, each SRAM at 8 mW | 0.08% on each rail (1.41 mV on VPWR, 1.47 mV on VGND); sign-off's ir check passes (W3), estimate | runs/signoff_whole.rst, W3 | 97f056b |
| Power | no limit stated; 8 mW for each SRAM | 168.8 mW on the bench's workload, an estimate (W3) | runs/signoff_whole.rst, W3 | 97f056b |
| SRAM read data | registered on arrival | in the wrappers, and `make sram-reads` on the final database (D9) | runs/signoff_whole.rst | 97f056b |
| SRAM pin drivers (design review R8) | a strong driver near each address and mask pin | buf_12 about 18 um from each pin, worst placed slew 0.075 ns | runs/route_first.rst, P6 | 840336d |
| Slot cycles | at most 22,000 + 96,000 / LANES (38,000 at 6 lanes) | 35,780 (bench_slot_cycles) | signoff --only bench | 840336d |
| Cells | about 38,000 (ceiling 76,000) | 74,984 after synthesis; 60,221 in the trial synthesis at tt | runs/signoff_whole.rst, runs/trial_synthesis.rst | cf8b07f |
| LANES | 8 planned, one of 6, 7, 8, 10 and 12 | 6, nearest the planned size | runs/trial_synthesis.rst | 99ef58d |
| Bench, mutants, coverage | bench passes; 26 of 30 and 14 of 20 mutants caught; 90% lines and branches | PASS, 29 of 30 and 20 of 20 mutants caught, one survivor listed in doc/verification.rst | signoff --only bench,mutants,coverage | 840336d |
| DRC | no violation | the kit's deck finds no violation in the GDS (W3); router 0 violations (D9) | runs/signoff_whole.rst, W3 | 97f056b |
| LVS | clean | sign-off's lvs passes, the SRAMs as black boxes (W3) | runs/signoff_whole.rst, W3 | 97f056b |
| Antenna | no violation | 2 signal nets on met2 break the rule (ratio 789 and 428 against 400); the SRAM clock nets are clean (W3) | runs/signoff_whole.rst, W3 | 97f056b |

## How to run

Run the checks that CI runs on every landing with:

```
make ci
```

It runs the model's tests, regenerates the test cases and compares them with the committed ones, runs `signoff run signoff/corvo_jd.toml --only lock,design,bench,mutants,coverage`, proves that the surviving mutant changes no output (`make prove-mutant`, and `make prove-mutant-bad` on an observable mutation, which must fail, about 1 minute together), takes the flow through global placement by wire length and legalization with the floorplan and scan check (and its run on a bad settings copy, which must fail), runs the ECO revision's model tests, lock, design and bench (`make ci-eco`), and runs `signoff run --early` on the legalized database. It took 17 minutes on a clean checkout of 2d72a02, on a machine busy with a routing run.

Run the full build and sign-off with:

```
make signoff
```

It rebuilds the base revision from a clean checkout to GDS (about two and a half hours on 8 threads, most of it in placement and detailed routing), runs the project's own checks (`make own-checks`: scan shift, four-state reset check, clock arrivals, utilization over the L, SRAM read registers, the solver loop's reserve) and then `signoff run signoff/corvo_jd.toml` whole. `make signoff SIGNOFF_FLAGS=--record` also writes the run's figures to runs/signoff.csv. `make views` writes the hand-off views into build/flow/views. `make eco` repairs the routed database on its extracted parasitics, but it is not yet in the chain to the final database, because its incremental route left setup worse (runs/signoff_whole.rst). The ECO revision's RTL, model and testbench are patches in eco/ (`make eco-sources`, checked by `make ci-eco`); its layout is not built yet.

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
| eco/ | patches of the damped-feedback revision's RTL, model and testbench, applied by `make eco-sources` to copies in build/eco |
