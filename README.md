# Corvo-JD

Corvo-JD is the joint detector of one carrier in a TD-SCDMA uplink base-station receiver. It separates up to four virtual-MIMO pairs of users from eight antenna streams by spatial MMSE combining and block decision-feedback joint detection, and sends 6-bit soft decisions for 32 code channels to the decoder. It is a hard block on sky130hd at 75 MHz with nine SRAM macros, placed three times on the uplink baseband chip.

![Placed layout](doc/layout.png)

Detailed placement of run P6 (runs/route_first.rst): registers coloured by unit (MAC array blue, canceller orange, solver red), other cells grey, the SRAMs as grey blocks and the notch hatched at the northeast.

The block is not signed off. The RTL, the testbench, the model and every stage of the flow from synthesis to GDS and the hand-off views are in. The design has been routed (run D6), but setup at the slow corner, hold at the fast corner, the solver loop's reserve and six antenna violations are not closed, and no whole `signoff` run has been made. The sign-off checks that were run on the routed database are listed in runs/route_first.rst. Every timing figure rests on the SRAMs' typical-only views, so it is an estimate.

## Targets and results

| Target | Requirement | Measured | Run | Commit |
|---|---|---|---|---|
| core_clk setup | 75 MHz (13.333 ns) at ss_100C_1v60 with 5% OCV, no negative slack | routed WNS -1.255 ns, TNS -125.0 ns with extracted parasitics (D6), not met; worst paths in the canceller | runs/route_first.rst | 840336d |
| Solver loop reserve | 2.5 ns of setup slack on every path through the decision registers | +2.484 ns from and +2.198 ns into the decision registers after routing (D6), not met; +3.88 ns at synthesis | runs/route_first.rst, runs/loop_restructure.rst | 840336d |
| Hold | no negative slack at ss_100C_1v60 and ff_n40C_1v95, 50 ps uncertainty | routed WNS +0.051 ns at ss and -0.025 ns at ff (TNS -0.062 ns), not met at ff | runs/route_first.rst | 840336d |
| cfg_clk | 37.5 MHz, core_clk divided by two, timed with core_clk | register arrival at ss 4.726 ns mean against core_clk's 4.455 ns mean (registers spread over 1.127 ns) | runs/route_first.rst | 840336d |
| Shift mode | 25 MHz on both clocks, full scan | 16 chains (15 of 459 or 460 flops on core_clk, 41 on cfg_clk) shifted in a gate simulation by `make scan-shift` on the routed database | runs/route_first.rst, D6 | 840336d |
| Clock uncertainty | setup 0.4 ns, hold 50 ps | in both SDC files; the early sign-off's sdc check passes | make ci | 840336d |
| Port budgets | ant 6.0 ns, prm 4.7 ns, sym 5.3 ns, cfg 13.3 ns, buf_2 driver, 10 fF | in the SDC, counted from the mean register arrival after the tree; sign-off's sdc and constrained checks pass on D6 | runs/route_first.rst | 840336d |
| Utilization | 45% over the L (cells with taps, plus macros) | 44.7% after detailed placement; 45.3% after routing | runs/route_first.rst | 840336d |
| Outline | an L, notch at the northeast of about a third of the width and two fifths of the height | die 3,395.72 x 2,545.92 um, notch blocked on every layer and cut from the rows | make ci | 840336d |
| Pins | ant west, prm on the notch's inner edges, sym south, cfg east below the notch | placed by flow/pin_place.py, held by the floorplan check | make ci | 840336d |
| Layers | signals on met1 to met4, grid on met4 and met5 | routed on met1 to met4, grid on met1, met4 and met5 | runs/route_first.rst | 840336d |
| Static IR drop | 2.5% per rail, each SRAM at 8 mW | not measured by sign-off yet | none | none |
| SRAM read data | registered on arrival | in the wrappers, and `make sram-reads` on the routed database | runs/route_first.rst, D6 | 840336d |
| SRAM pin drivers (design review R8) | a strong driver near each address and mask pin | buf_12 about 18 um from each pin, worst placed slew 0.075 ns | runs/route_first.rst, P6 | 840336d |
| Slot cycles | at most 22,000 + 96,000 / LANES (38,000 at 6 lanes) | 35,780 (bench_slot_cycles) | signoff --only bench | 840336d |
| Cells | about 38,000 (ceiling 76,000) | 74,834 after synthesis; 60,221 in the trial synthesis at tt | runs/route_first.rst, runs/trial_synthesis.rst | 840336d |
| LANES | 8 planned, one of 6, 7, 8, 10 and 12 | 6, nearest the planned size | runs/trial_synthesis.rst | 99ef58d |
| Bench, mutants, coverage | bench passes; 26 of 30 and 14 of 20 mutants caught; 90% lines and branches | PASS, 29 of 30 and 20 of 20 mutants caught, one survivor listed in doc/verification.rst | signoff --only bench,mutants,coverage | 840336d |
| DRC | no violation | router's check 0 violations (D6); the kit's DRC deck has not been run | runs/route_first.rst | 840336d |
| LVS | clean | not run by sign-off yet | none | none |
| Antenna | no violation | 6 nets break the rule (the SRAM clock leaf nets on met3), sign-off's antenna check fails | runs/route_first.rst | 840336d |

## How to run

Run the checks that CI runs on every landing with:

```
make ci
```

It runs the model's tests, regenerates the test cases and compares them with the committed ones, runs `signoff run signoff/corvo_jd.toml --only lock,design,bench,mutants,coverage`, takes the flow through global placement by wire length and legalization with the floorplan and scan check (and its run on a bad settings copy, which must fail), and runs `signoff run --early` on the legalized database. It took about 10 minutes on 8 threads on a clean checkout of 4a86fc3.

Run the full build and sign-off with:

```
make signoff
```

It rebuilds the base revision from a clean checkout to GDS (about two hours on 8 threads, most of it in detailed routing), runs the project's own checks (`make own-checks`: scan shift, four-state reset check, clock arrivals, utilization over the L, SRAM read registers) and then `signoff run signoff/corvo_jd.toml` whole. `make views` writes the hand-off views into build/flow/views. The ECO revision is not built yet.

You need these tools:

- `signoff`, the project's sign-off command, which is required
- OpenROAD
- Yosys with read_slang built in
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
| eco/ | patches of the damped-feedback revision (not started) |
