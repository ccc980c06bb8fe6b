# Corvo-JD

Corvo-JD is the joint detector of one carrier in a TD-SCDMA uplink base-station receiver. It separates up to four virtual-MIMO pairs of users from eight antenna streams by spatial MMSE combining and block decision-feedback joint detection, and sends 6-bit soft decisions for 32 code channels to the decoder. It is a hard block on sky130hd at 75 MHz with nine SRAM macros, placed three times on the uplink baseband chip.

![Placed layout](doc/layout.png)

The block is not signed off. No sign-off run has been made yet, so the status of each sign-off check is not known.

## Targets and results

| Target | Requirement | Measured | Run | Commit |
|---|---|---|---|---|
| core_clk setup | 75 MHz (13.333 ns) at ss_100C_1v60 with 5% OCV, no negative slack | not measured yet | none | none |
| Hold | no negative slack at ss_100C_1v60 and ff_n40C_1v95 | not measured yet | none | none |
| cfg_clk | 37.5 MHz, core_clk divided by two, timed with core_clk | not measured yet | none | none |
| Shift mode | 25 MHz on both clocks | not measured yet | none | none |
| Clock uncertainty | setup 0.4 ns, hold 50 ps | not measured yet | none | none |
| Port budgets | external delay of ant 6.0 ns, prm 4.7 ns, sym 5.3 ns and cfg 13.3 ns, with a buf_2 driver and a 10 fF load | not measured yet | none | none |
| Utilization | 45% over the L (cells with taps, plus macros) | not measured yet | none | none |
| Outline | an L, notch at the northeast of about a third of the width and two fifths of the height | not measured yet | none | none |
| Pins | ant west, prm on the notch's inner edges, sym south, cfg east below the notch | not measured yet | none | none |
| Layers | signals on met1 to met4, grid on met4 and met5 | not measured yet | none | none |
| Static IR drop | 2.5% per rail, each SRAM at 8 mW | not measured yet | none | none |
| SRAM read data | registered on arrival | not measured yet | none | none |
| Slot cycles | at most 22,000 + 96,000 / LANES (34,000 at 8 lanes) | not measured yet | none | none |
| Cells | about 38,000 (ceiling 76,000) | not measured yet | none | none |
| LANES | 8 planned, one of 6, 7, 8, 10 and 12 | not measured yet | none | none |
| DRC | no violation | not measured yet | none | none |
| LVS | clean | not measured yet | none | none |
| Antenna | no violation | not measured yet | none | none |

## How to run

Run the checks that CI runs on every landing with:

```
make ci
```

It runs the testbench through the sign-off command, the flow through global placement with the early sign-off checks, and the floorplan and scan check. It aims at 20 minutes.

Run the full build and sign-off with:

```
make signoff
```

It rebuilds the base and ECO revisions from a clean checkout to GDS, runs `signoff` on each and then the project's own scripts. It takes hours.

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
| eco/ | RTL and test patches of the damped-feedback revision |
