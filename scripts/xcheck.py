#!/usr/bin/env python3
"""Unknown control outputs after reset, four-state"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402
from gate_netlist import CheckError, verilog_name  # noqa: E402

TOOL = "xcheck"
CORE_PERIOD_NS = 13.333
RESET_CYCLES = 16
CONTROL = re.compile(r"(_tvalid|_tready|_tlast)$|^cfg_(aw|w|ar)ready$|^cfg_(b|r)valid$|^cfg_(b|r)resp$|^cfg_irq$")

# resets in the order they are applied: power-up with both, then each alone, then both again
RESETS = [("both", "power-up"), ("core", "core_rst_n alone"), ("cfg", "cfg_rst_n alone"), ("both", "both together")]

results = []


def record(passed, item, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}", flush=True)


def drop_reset(text, view, port):
    """Tie the reset of the register behind an output port inactive."""
    driver = view["drivers"].get(port)
    if driver is None:
        raise CheckError(f"no register drives {port}")
    pin = next((pin for pin in ("RESET_B", "SET_B") if pin in driver["pins"]), None)
    if pin is None:
        raise CheckError(f"{driver['instance']} behind {port} is a {driver['master']} without an asynchronous reset")
    gate_netlist.say(TOOL, f"bad input: {pin} of {driver['instance']} (behind {port}) tied high")
    return gate_netlist.set_pin(text, driver["instance"], pin, "1'b1")


def wait_for(signal):
    """Lines that wait up to 32 cfg_clk edges for a handshake output."""
    return [
        "    begin",
        "      int edge_count;",
        f"      for (edge_count = 0; edge_count < 32; edge_count++) begin",
        "        @(posedge cfg_clk);",
        f"        if ({signal} === 1'b1) break;",
        "      end",
        "      if (edge_count == 32) begin",
        "        timeouts++;",
        f"        $display(\"ERROR no {signal} within 32 cfg_clk cycles after the release of %s\", window);",
        "      end",
        "    end",
    ]


def bench(view, controls):
    lines = ["`timescale 1ns/1ps", "", "module xcheck_tb;", ""]

    # ports, all inputs idle
    connections = []
    for port in view["ports"]:
        name = port["name"]
        width = f"[{port['width'] - 1}:0] " if port["bus"] else ""
        if port["direction"] == "input":
            lines.append(f"  logic {width}{name} = '0;")
        else:
            lines.append(f"  wire {width}{name};")
        connections.append(f".{name}({name})")
    lines.append("")
    lines.append("  corvo_jd dut (" + ", ".join(connections) + ");")
    for sram in view["srams"]:
        lines.append(f"  defparam dut.{verilog_name(sram)}.VERBOSE = 0;")
    lines.append("")

    # clocks: cfg_clk rises on every second core_clk rising edge
    lines.append(f"  always #{CORE_PERIOD_NS / 2} core_clk = ~core_clk;")
    lines.append("  always @(posedge core_clk) cfg_clk = ~cfg_clk;")
    lines.append("  int cycle = 0;")
    lines.append("  always @(posedge core_clk) cycle <= cycle + 1;")
    lines.append("")

    # unknown outputs, sampled a quarter period before each core_clk edge
    lines.append("  bit checking = 0;")
    lines.append("  string window = \"\";")
    lines.append("  int released = 0;")
    lines.append(f"  int samples [{len(controls)}];")
    lines.append(f"  int unknown [{len(controls)}];")
    lines.append("  always @(posedge core_clk) begin")
    lines.append(f"    #{0.75 * CORE_PERIOD_NS:.3f};")
    lines.append("    if (checking) begin")
    for number, name in enumerate(controls):
        lines.append(f"      samples[{number}]++;")
        lines.append(f"      if ($isunknown({name})) begin")
        lines.append(f"        unknown[{number}]++;")
        lines.append(f"        if (unknown[{number}] <= 3) $display(\"ERROR {name} is %b %0d cycles after the release of %s\", {name}, cycle - released, window);")
        lines.append("      end")
    lines.append("    end")
    lines.append("  end")
    lines.append("")

    # register accesses on cfg_clk
    lines.append("  int timeouts = 0;")
    lines.append("  task automatic access();")
    lines.append("    #3 cfg_awaddr = 12'h018; cfg_wdata = 32'h0000_0000; cfg_wstrb = 4'hf; cfg_awvalid = 1; cfg_wvalid = 1;")
    lines.extend(wait_for("cfg_awready"))
    lines.append("    #3 cfg_awvalid = 0; cfg_wvalid = 0; cfg_bready = 1;")
    lines.extend(wait_for("cfg_bvalid"))
    lines.append("    #3 cfg_bready = 0; cfg_araddr = 12'h010; cfg_arvalid = 1;")
    lines.extend(wait_for("cfg_arready"))
    lines.append("    #3 cfg_arvalid = 0; cfg_rready = 1;")
    lines.extend(wait_for("cfg_rvalid"))
    lines.append("    #3 cfg_rready = 0;")
    lines.append("    $display(\"xcheck: write and read done after the release of %s\", window);")
    lines.append("  endtask")
    lines.append("")

    # resets of the specified minimum length, each followed by idle cycles and one access
    lines.append("  task automatic reset(input bit core, input bit cfg, input string name);")
    lines.append("    @(posedge core_clk); #3;")
    lines.append("    if (core) core_rst_n = 0;")
    lines.append("    if (cfg) cfg_rst_n = 0;")
    lines.append(f"    repeat ({RESET_CYCLES}) @(posedge core_clk);")
    lines.append("    #3 core_rst_n = 1; cfg_rst_n = 1;")
    lines.append("    window = name; released = cycle; checking = 1;")
    lines.append("    $display(\"xcheck: %s released at core_clk cycle %0d\", name, cycle);")
    lines.append("    repeat (16) @(posedge cfg_clk);")
    lines.append("    access();")
    lines.append("    repeat (16) @(posedge core_clk);")
    lines.append("  endtask")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    core_rst_n = 0; cfg_rst_n = 0;")
    for which, name in RESETS:
        lines.append(f"    reset({int(which in ('both', 'core'))}, {int(which in ('both', 'cfg'))}, \"{name}\");")
    for number, name in enumerate(controls):
        lines.append(f"    $display(\"XCHECK output {name} samples %0d unknown %0d\", samples[{number}], unknown[{number}]);")
    lines.append("    $display(\"XCHECK timeouts %0d\", timeouts);")
    lines.append("    $display(\"XCHECK done\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def judge(lines, controls):
    if "XCHECK done" not in lines:
        raise CheckError("the simulation ended without its summary")
    found = {}
    for line in lines:
        match = re.match(r"XCHECK output (\S+) samples (\d+) unknown (\d+)$", line)
        if match:
            found[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    for name in controls:
        if name not in found:
            raise CheckError(f"no summary line for {name}")
        samples, unknown = found[name]
        record(samples > 0 and unknown == 0, f"output:{name}", f"{unknown} of {samples} samples unknown after the releases")
    timeouts = [line for line in lines if line.startswith("XCHECK timeouts")]
    count = int(timeouts[0].split()[-1]) if timeouts else -1
    done = sum(1 for line in lines if line.startswith("xcheck: write and read done"))
    record(count == 0 and done == len(RESETS), "accesses", f"{done} of {len(RESETS)} register writes and reads completed, {count} waits timed out")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", default=os.path.join(gate_netlist.ROOT, "build/flow/6_final.odb"))
    parser.add_argument("--out", default=os.path.join(gate_netlist.ROOT, "build/checks/xcheck"))
    parser.add_argument("--drop-reset", metavar="PORT", help="tie inactive the reset of the register behind PORT in a copy of the netlist")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool")
    arguments = parser.parse_args()

    gate_netlist.say(TOOL, f"{arguments.database}, output in {arguments.out}")
    view = gate_netlist.database_view(arguments.database, arguments.out, TOOL, arguments.timeout)
    controls = [port["name"] for port in view["ports"] if port["direction"] == "output" and CONTROL.search(port["name"])]
    gate_netlist.say(TOOL, f"control outputs: {' '.join(controls)}")
    if len(controls) < 2:
        raise CheckError("the netlist has no control outputs by the expected names")

    # netlist, or a copy with one reset removed
    netlist = os.path.join(arguments.out, "netlist.v")
    if arguments.drop_reset:
        text = drop_reset(open(netlist).read(), view, arguments.drop_reset)
        netlist = os.path.join(arguments.out, "netlist_bad.v")
        with open(netlist, "w") as handle:
            handle.write(text)

    bench_path = os.path.join(arguments.out, "xcheck_tb.sv")
    with open(bench_path, "w") as handle:
        handle.write(bench(view, controls))
    gate_netlist.say(TOOL, f"bench {bench_path}: {', '.join(name for _, name in RESETS)}, each for {RESET_CYCLES} core_clk cycles")
    lines = gate_netlist.simulate(bench_path, "xcheck_tb", netlist, arguments.out, TOOL, arguments.timeout, re.compile(r"^(xcheck:|ERROR)"))
    judge(lines, controls)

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
