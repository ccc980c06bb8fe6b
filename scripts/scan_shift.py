#!/usr/bin/env python3
"""Scan shift simulation of the placed netlist"""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402
from gate_netlist import CheckError, verilog_name  # noqa: E402

TOOL = "scan_shift"
CHAINS = 16
CLOCK_GATES = 5
PERIOD_NS = 40.0
CLOCKS = ("core_clk", "cfg_clk")

# port values in shift mode
HELD = {"scan_en": 1, "test_mode": 1, "core_rst_n": 1, "cfg_rst_n": 1}

results = []


def record(passed, item, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}", flush=True)


def check_record(view, stitching):
    """Hold the traced chains to the stitching record."""
    gate_netlist.say(TOOL, f"comparing the traced chains with {stitching}")
    if not os.path.isfile(stitching):
        raise CheckError(f"no stitching record {stitching}")
    with open(stitching) as handle:
        stitched = {entry["chain"]: entry for entry in json.load(handle)}
    chains = view["chains"]
    record(len(chains) == CHAINS and len(stitched) == CHAINS, "chains:count", f"{len(chains)} traced, {len(stitched)} in the record, {CHAINS} specified")
    for chain in chains:
        index = chain["chain"]
        flops = chain["flops"]
        entry = stitched.get(index)
        problems = []
        if chain["problem"]:
            problems.append(chain["problem"])
        if chain["end"] is None or chain["end"]["port"] != f"scan_out[{index}]":
            problems.append(f"ends at {chain['end']['port'] if chain['end'] else 'nothing'}")
        clocks = sorted({str(flop["clock"]) for flop in flops})
        if len(clocks) != 1:
            problems.append(f"clocks {' '.join(clocks)}")
        if entry is None:
            problems.append("not in the record")
        else:
            if entry["length"] != len(flops):
                problems.append(f"record gives {entry['length']} flops")
            if flops and gate_netlist.plain_name(entry["first"]) != flops[0]["name"]:
                problems.append(f"first flop {flops[0]['name']}, record {gate_netlist.plain_name(entry['first'])}")
            if flops and gate_netlist.plain_name(entry["last"]) != flops[-1]["name"]:
                problems.append(f"last flop {flops[-1]['name']}, record {gate_netlist.plain_name(entry['last'])}")
            if clocks != [entry["clock"]]:
                problems.append(f"record gives {entry['clock']}")
        record(not problems and bool(flops), f"chain:{index}:trace", f"{len(flops)} flops on {' '.join(clocks)}" + (f", {'; '.join(problems)}" if problems else ""))

    # full scan and the clock gates
    plain = view["plain_flops"]
    record(not plain, "full_scan", f"{view['scan_flops']} scan flops, {len(plain)} plain flops or latches" + (f", first {plain[0]}" if plain else ""))
    gates = view["clock_gates"]
    record(len(gates) == CLOCK_GATES, "clock_gates:count", f"{len(gates)} sdlclkp cells, {CLOCK_GATES} specified")


def break_link(text, chains, index):
    """Tie the scan data of the middle flop of a chain low."""
    flop = chains[index]["flops"][len(chains[index]["flops"]) // 2]["name"]
    gate_netlist.say(TOOL, f"bad input: scan data of {flop} (chain {index}) tied low")
    return gate_netlist.set_pin(text, flop, "SCD", "1'b0")


def swap_flops(text, chains, index):
    """Swap two neighbouring flops in the middle of a chain."""
    flops = [flop["name"] for flop in chains[index]["flops"]]
    for position in range(len(flops) // 2, len(flops) - 2):
        first, second, third = flops[position:position + 3]
        first_q = gate_netlist.pin_net(text, first, "Q")
        second_q = gate_netlist.pin_net(text, second, "Q")
        if gate_netlist.pin_net(text, second, "SCD") == first_q and gate_netlist.pin_net(text, third, "SCD") == second_q:
            before = gate_netlist.pin_net(text, first, "SCD")
            text = gate_netlist.set_pin(text, second, "SCD", before)
            text = gate_netlist.set_pin(text, first, "SCD", second_q)
            text = gate_netlist.set_pin(text, third, "SCD", first_q)
            gate_netlist.say(TOOL, f"bad input: {first} and {second} swapped at positions {position} and {position + 1} of chain {index}")
            return text
    raise CheckError(f"chain {index} has no two neighbours joined without a buffer")


def bench(view, cycles, longest):
    """A bench that shifts the patterns through every chain and compares each flop and scan_out."""
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]

    # ports
    lines.append("  logic clock = 1'b0;")
    connections = []
    for port in view["ports"]:
        name = port["name"]
        width = f"[{port['width'] - 1}:0] " if port["bus"] else ""
        if name in CLOCKS:
            lines.append(f"  wire {name} = clock;")
        elif port["direction"] == "input":
            value = HELD.get(name, 0)
            lines.append(f"  logic {width}{name} = {value if not port['bus'] else chr(39) + str(value)};")
        else:
            lines.append(f"  wire {width}{name};")
        connections.append(f".{name}({name})")
    lines.append("")
    lines.append("  corvo_jd dut (" + ", ".join(connections) + ");")
    lines.append("")

    # SRAM messages off
    for sram in view["srams"]:
        lines.append(f"  defparam dut.{verilog_name(sram)}.VERBOSE = 0;")
    lines.append("")

    # shift clock of both ports, in phase
    lines.append(f"  always #{PERIOD_NS / 2} clock = ~clock;")
    lines.append("  int edges = 0;")
    lines.append("  always @(posedge clock) edges <= edges + 1;")
    lines.append("")

    # expected and actual chain contents
    for chain in view["chains"]:
        index = chain["chain"]
        flops = chain["flops"]
        length = len(flops)
        if length < 2:
            raise CheckError(f"chain {index} has {length} flops")
        invert = "".join("1" if flop["inverted"] else "0" for flop in reversed(flops))
        out_invert = int(bool(chain["end"] and chain["end"]["inverted"]))
        lines.append(f"  // chain {index}")
        lines.append(f"  localparam logic [{length - 1}:0] INVERT{index} = {length}'b{invert};")
        lines.append(f"  localparam logic OUT_INVERT{index} = 1'b{out_invert};")
        lines.append(f"  logic [{length - 1}:0] model{index} = '0;")
        lines.append(f"  logic [{length - 1}:0] known{index} = '0;")
        lines.append(f"  wire [{length - 1}:0] state{index};")
        lines.append(f"  always @(posedge clock) begin")
        lines.append(f"    model{index} <= {{model{index}[{length - 2}:0], scan_in[{index}]}};")
        lines.append(f"    known{index} <= {{known{index}[{length - 2}:0], 1'b1}};")
        lines.append("  end")
        for position, flop in enumerate(flops):
            lines.append(f"  assign state{index}[{position}] = dut.{verilog_name(flop['name'])}.Q;")
        lines.append("")

    # clock gates
    for number, gate in enumerate(view["clock_gates"]):
        lines.append(f"  int gate_edges{number} = 0;")
        lines.append(f"  always @(posedge dut.{verilog_name(gate['name'])}.GCLK) gate_edges{number} <= gate_edges{number} + 1;")
    lines.append("")

    # comparison a quarter period before each edge
    lines.append(f"  int out_checks [{CHAINS}];")
    lines.append(f"  int out_errors [{CHAINS}];")
    lines.append(f"  int state_errors [{CHAINS}];")
    lines.append(f"  int first_out [{CHAINS}];")
    lines.append("  initial foreach (first_out[chain]) first_out[chain] = -1;")
    lines.append("")
    lines.append("  always @(posedge clock) begin")
    lines.append(f"    #{0.75 * PERIOD_NS};")
    for chain in view["chains"]:
        index = chain["chain"]
        length = len(chain["flops"])
        lines.append("    begin")
        lines.append(f"      logic [{length - 1}:0] difference;")
        lines.append(f"      difference = (state{index} ^ INVERT{index} ^ model{index}) & known{index};")
        lines.append(f"      if (difference !== '0) begin")
        lines.append(f"        state_errors[{index}]++;")
        lines.append(f"        if (state_errors[{index}] <= 3)")
        lines.append(f"          for (int position = 0; position < {length}; position++)")
        lines.append(f"            if (difference[position] !== 1'b0) begin")
        lines.append(f"              $display(\"ERROR chain {index} position %0d holds %b, expected %b, after edge %0d\", position, state{index}[position], model{index}[position] ^ INVERT{index}[position], edges);")
        lines.append("              break;")
        lines.append("            end")
        lines.append("      end")
        lines.append(f"      if (known{index}[{length - 1}]) begin")
        lines.append(f"        out_checks[{index}]++;")
        lines.append(f"        if (first_out[{index}] < 0) first_out[{index}] = edges;")
        lines.append(f"        if (scan_out[{index}] !== (model{index}[{length - 1}] ^ OUT_INVERT{index})) begin")
        lines.append(f"          out_errors[{index}]++;")
        lines.append(f"          if (out_errors[{index}] <= 3) $display(\"ERROR chain {index} scan_out %b, expected %b, after edge %0d\", scan_out[{index}], model{index}[{length - 1}] ^ OUT_INVERT{index}, edges);")
        lines.append("        end")
        lines.append("      end")
        lines.append("    end")
    lines.append("  end")
    lines.append("")

    # patterns: alternating, walking one, walking zero, pseudo-random
    lines.append(f"  localparam int LONGEST = {longest};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append(f"  logic [15:0] lfsr [{CHAINS}];")
    lines.append("  function automatic logic pattern(int chain, int cycle);")
    lines.append("    if (cycle < LONGEST) return (cycle + chain) % 2 == 1;")
    lines.append("    if (cycle < 2 * LONGEST + 2) return cycle == LONGEST + 1;")
    lines.append("    if (cycle < 3 * LONGEST + 4) return cycle != 2 * LONGEST + 3;")
    lines.append("    lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};")
    lines.append("    return lfsr[chain][0];")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f"    foreach (lfsr[chain]) lfsr[chain] = 16'hace1 ^ (chain * 16'h1357);")
    lines.append(f"    $display(\"scan_shift: %0d cycles of %0.1f ns on core_clk and cfg_clk\", CYCLES, {PERIOD_NS});")
    lines.append("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    lines.append(f"      if (cycle == 0) #{0.25 * PERIOD_NS}; else begin @(posedge clock); #{0.25 * PERIOD_NS}; end")
    lines.append(f"      for (int chain = 0; chain < {CHAINS}; chain++) scan_in[chain] = pattern(chain, cycle);")
    lines.append("      if (cycle % 500 == 0) $display(\"scan_shift: cycle %0d\", cycle);")
    lines.append("    end")
    lines.append(f"    @(posedge clock); #{0.9 * PERIOD_NS};")
    for chain in view["chains"]:
        index = chain["chain"]
        lines.append(f"    $display(\"SHIFT chain {index} length {len(chain['flops'])} edges %0d out_checks %0d out_errors %0d state_errors %0d first_out %0d\", edges, out_checks[{index}], out_errors[{index}], state_errors[{index}], first_out[{index}]);")
    for number, gate in enumerate(view["clock_gates"]):
        lines.append(f"    $display(\"GATE {gate['name']} edges %0d of %0d\", gate_edges{number}, edges);")
    lines.append("    $display(\"SHIFT done\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def judge(view, lines, cycles):
    """Read the bench's summary lines."""
    if "SHIFT done" not in lines:
        raise CheckError("the simulation ended without its summary")
    summary = {}
    for line in lines:
        match = re.match(r"SHIFT chain (\d+) length (\d+) edges (\d+) out_checks (\d+) out_errors (\d+) state_errors (\d+) first_out (-?\d+)$", line)
        if match:
            summary[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    for chain in view["chains"]:
        index = chain["chain"]
        if index not in summary:
            raise CheckError(f"no summary line for chain {index}")
        length, edges, out_checks, out_errors, state_errors, first_out = summary[index]
        wanted_checks = cycles - length + 1
        problems = []
        if edges != cycles:
            problems.append(f"{edges} edges, {cycles} planned")
        if first_out != length:
            problems.append(f"first compared after edge {first_out}")
        if out_checks != wanted_checks:
            problems.append(f"{out_checks} of {wanted_checks} scan_out checks")
        if out_errors:
            problems.append(f"{out_errors} scan_out mismatches")
        if state_errors:
            problems.append(f"{state_errors} cycles with a flop out of order or unknown")
        record(not problems, f"chain:{index}:shift", f"{length} flops, scan_out matched from edge {first_out} in {out_checks - out_errors} of {wanted_checks} cycles, every flop compared in every cycle" + (f"; {'; '.join(problems)}" if problems else ""))
    gates = {match.group(1): (int(match.group(2)), int(match.group(3))) for match in (re.match(r"GATE (\S+) edges (\d+) of (\d+)$", line) for line in lines) if match}
    for gate in view["clock_gates"]:
        edges, total = gates.get(gate["name"], (0, -1))
        record(edges == total == cycles, f"clock_gate:{gate['name']}", f"{edges} of {cycles} shift edges passed with scan_en high")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", default=os.path.join(gate_netlist.ROOT, "build/flow/6_final.odb"))
    parser.add_argument("--chains", default=os.path.join(gate_netlist.ROOT, "build/flow/reports/scan_chains.json"), help="stitching record")
    parser.add_argument("--out", default=os.path.join(gate_netlist.ROOT, "build/checks/scan_shift"))
    parser.add_argument("--break-link", action="store_true", help="tie one flop's scan data low in a copy of the netlist")
    parser.add_argument("--swap-flops", action="store_true", help="swap two neighbouring flops of a chain in a copy of the netlist")
    parser.add_argument("--chain", type=int, default=7, help="chain of the bad input")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool")
    arguments = parser.parse_args()

    gate_netlist.say(TOOL, f"{arguments.database}, output in {arguments.out}")
    view = gate_netlist.database_view(arguments.database, arguments.out, TOOL, arguments.timeout)
    check_record(view, arguments.chains)

    # netlist, or a broken copy of it
    netlist = os.path.join(arguments.out, "netlist.v")
    if arguments.break_link or arguments.swap_flops:
        text = open(netlist).read()
        if arguments.break_link:
            text = break_link(text, view["chains"], arguments.chain)
        if arguments.swap_flops:
            text = swap_flops(text, view["chains"], arguments.chain)
        netlist = os.path.join(arguments.out, "netlist_bad.v")
        with open(netlist, "w") as handle:
            handle.write(text)

    # bench and simulation
    longest = max(len(chain["flops"]) for chain in view["chains"])
    cycles = 5 * longest + 4
    bench_path = os.path.join(arguments.out, "scan_shift_tb.sv")
    with open(bench_path, "w") as handle:
        handle.write(bench(view, cycles, longest))
    gate_netlist.say(TOOL, f"bench {bench_path}: {cycles} shift cycles, {sum(len(chain['flops']) for chain in view['chains'])} flops compared in each")
    lines = gate_netlist.simulate(bench_path, "scan_shift_tb", netlist, arguments.out, TOOL, arguments.timeout, re.compile(r"^(scan_shift:|ERROR)"))
    judge(view, lines, cycles)

    failed = results.count(False)
    print(f"{TOOL}: {len(results) - failed} passed, {failed} failed", flush=True)
    print(f"{TOOL}: {'PASS' if not failed and results else 'FAIL'}", flush=True)
    sys.exit(1 if failed or not results else 0)


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"FAIL {TOOL}: could not run: {error}", flush=True)
        sys.exit(1)
    except Exception as error:
        print(f"FAIL {TOOL}: could not run: {error!r}", flush=True)
        sys.exit(1)
