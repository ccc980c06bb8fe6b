# Corvo-JD

Corvo-JD is the joint detector of one carrier in a TD-SCDMA uplink base-station receiver. It separates up to four virtual-MIMO pairs of users from eight antenna streams by spatial MMSE combining and block decision-feedback joint detection, and sends 6-bit soft decisions for 32 code channels to the decoder. It is a hard block on sky130hd at 75 MHz with nine SRAM macros, placed three times on the uplink baseband chip.

![Placed layout](doc/layout.png)

Detailed placement of run P2 (runs/placement_first.rst): registers coloured by unit (MAC array blue, canceller orange, solver red), other cells grey, the SRAMs as grey blocks and the notch hatched at the northeast.

The block is not signed off. The RTL, the testbench, the model and the flow through detailed placement are in; the clock tree, routing, GDS and a whole sign-off run are not done yet. Figures from placement use ideal clocks and placement parasitics and rest on the SRAMs' typical-only timing views, so they are estimates.

## Targets and results

| Target | Requirement | Measured | Run | Commit |
|---|---|---|---|---|
| core_clk setup | 75 MHz (13.333 ns) at ss_100C_1v60 with 5% OCV, no negative slack | placed WNS -0.242 ns, TNS -2.95 ns (estimate; the target at placement is -0.67 ns or better) | runs/placement_first.rst, P5 (make ci) | bcce460 |
| Solver loop reserve | 2.5 ns of setup slack on every path through the decision register | -0.051 ns at placement, not met | runs/placement_first.rst, P5 | bcce460 |
| Hold | no negative slack at ss_100C_1v60 and ff_n40C_1v95 | not measured yet (no clock tree) | none | none |
| cfg_clk | 37.5 MHz, core_clk divided by two, timed with core_clk | constrained; early sign-off of constraints passes | signoff --early on the placed database | abe5c95 |
| Shift mode | 25 MHz on both clocks | constrained; early sign-off of constraints passes | signoff --early | abe5c95 |
| Clock uncertainty | setup 0.4 ns, hold 50 ps | in both SDC files; sdc check passes | signoff --early | abe5c95 |
| Port budgets | ant 6.0 ns, prm 4.7 ns, sym 5.3 ns, cfg 13.3 ns, buf_2 driver, 10 fF | in the SDC; sdc check passes; slack not measured after a clock tree | signoff --early | abe5c95 |
| Utilization | 45% over the L (cells with taps, plus macros) | 44.3% after detailed placement | scripts/check_floorplan.py in P5 | bcce460 |
| Outline | an L, notch at the northeast of about a third of the width and two fifths of the height | die 3,395.72 x 2,545.92 um, notch blocked on every layer and cut from the rows | P2 | abe5c95 |
| Pins | ant west, prm on the notch's inner edges, sym south, cfg east below the notch | placed by flow/pin_place.py, held by the floorplan check | P2 | abe5c95 |
| Layers | signals on met1 to met4, grid on met4 and met5 | settings and grid held by the floorplan check; no routing yet | P2 | abe5c95 |
| Static IR drop | 2.5% per rail, each SRAM at 8 mW | not measured yet | none | none |
| SRAM read data | registered on arrival | in the wrappers (rtl/sram_512x32.sv, rtl/sram_256x32.sv) | bench | ca77b24 |
| Slot cycles | at most 22,000 + 96,000 / LANES (38,000 at 6 lanes) | 35,780 (bench_slot_cycles) | signoff --only bench | ca77b24 |
| Cells | about 38,000 (ceiling 76,000) | 72,724 after synthesis; 60,221 in the trial synthesis at tt | runs/trial_synthesis.rst, P2 | abe5c95 |
| LANES | 8 planned, one of 6, 7, 8, 10 and 12 | 6, nearest the planned size | runs/trial_synthesis.rst | 99ef58d |
| Bench, mutants, coverage | bench passes; 26 of 30 and 14 of 20 mutants caught; 90% lines and branches | PASS, one survivor listed in doc/verification.rst | signoff --only bench,mutants,coverage | ca77b24 |
| DRC | no violation | not measured yet | none | none |
| LVS | clean | not measured yet | none | none |
| Antenna | no violation | not measured yet | none | none |

## How to run

Run the checks that CI runs on every landing with:

```
make ci
```

It runs the model's tests, regenerates the test cases and compares them with the committed ones, runs `signoff run signoff/corvo_jd.toml --only lock,design,bench,mutants,coverage`, takes the flow through global placement with the floorplan and scan check (and its run on a bad settings copy, which must fail), and runs `signoff run --early` on the placed database. It took 37 minutes on 8 threads (run P5).

Run the full build and sign-off with:

```
make signoff
```

It is meant to rebuild the base and ECO revisions from a clean checkout to GDS, run `signoff` on each and then the project's own scripts. The stages after placement are not written yet, so it stops with a message.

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
