#!/usr/bin/env python3
"""SRAM read data registered on arrival"""

import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import BUFFER, PLAIN_FLOP, SCAN_FLOP, plain_name  # noqa: E402

results = []


def record(passed, item, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}", flush=True)


def is_flop(inst):
    master = inst.getMaster().getName()
    return bool(SCAN_FLOP.match(master) or PLAIN_FLOP.match(master))


def loads(net):
    """Input pins that a net reaches through buffers."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            found.append(("port", plain_name(bterm.getName())))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if BUFFER.match(inst.getMaster().getName()):
                pending.extend(other.getNet() for other in inst.getITerms() if other.isOutputSignal())
            else:
                found.append(("pin", iterm))
    return found


def problem_of(net):
    """Why a read data net is not registered on arrival, or None."""
    for kind, item in loads(net):
        if kind == "port":
            return f"reaches port {item}"
        inst = item.getInst()
        if is_flop(inst):
            if item.getMTerm().getName() != "D":
                return f"reaches {plain_name(inst.getName())}/{item.getMTerm().getName()}"
            continue

        # one cell may select between the new word and the held one
        outputs = [other.getNet() for other in inst.getITerms() if other.isOutputSignal() and other.getNet()]
        for output in outputs:
            for next_kind, next_item in loads(output):
                if next_kind == "port" or not is_flop(next_item.getInst()) or next_item.getMTerm().getName() != "D":
                    name = next_item if next_kind == "port" else f"{plain_name(next_item.getInst().getName())}/{next_item.getMTerm().getName()}"
                    return f"passes {plain_name(inst.getName())} ({inst.getMaster().getName()}) on to {name}"
    return None


def unregister(block):
    """Break the rule once in memory: feed a read data bit into a gate that drives logic."""
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for iterm in inst.getITerms():
            if not iterm.getMTerm().getName().startswith("dout0") or iterm.getNet() is None or not loads(iterm.getNet()):
                continue
            for gate in block.getInsts():
                if not gate.getMaster().getName().startswith("sky130_fd_sc_hd__nand2_"):
                    continue
                output = [other.getNet() for other in gate.getITerms() if other.isOutputSignal()][0]
                if output is None or any(kind == "pin" and is_flop(pin.getInst()) for kind, pin in loads(output)):
                    continue
                pin = gate.findITerm("A")
                pin.disconnect()
                pin.connect(iterm.getNet())
                print(f"sram_reads: bad input, {plain_name(inst.getName())}/{iterm.getMTerm().getName()} also drives {plain_name(gate.getName())}/A", flush=True)
                return
    raise SystemExit("FAIL sram_reads: could not run: no read data net and gate to break the rule with")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--unregister", action="store_true", help="feed one read data bit into logic, in memory only")
    arguments = parser.parse_args()

    print(f"sram_reads: {arguments.database}", flush=True)
    if not os.path.isfile(arguments.database):
        raise SystemExit(f"FAIL sram_reads: could not run: no database {arguments.database}")
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()
    if arguments.unregister:
        unregister(block)

    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for inst in sorted(macros, key=lambda inst: inst.getName()):
        bits = [iterm for iterm in inst.getITerms() if iterm.getMTerm().getName().startswith("dout0")]
        used = [iterm for iterm in bits if iterm.getNet() is not None and loads(iterm.getNet())]
        problems = [(iterm.getMTerm().getName(), problem_of(iterm.getNet())) for iterm in used]
        problems = [(pin, problem) for pin, problem in problems if problem]
        detail = f"{len(used) - len(problems)} of {len(used)} used dout0 bits end at flops, {len(bits) - len(used)} unused"
        if problems:
            detail += f"; {problems[0][0]} {problems[0][1]}"
        record(bool(bits) and not problems, f"sram:{plain_name(inst.getName())}", detail)

    failed = results.count(False)
    print(f"sram_reads: {len(results) - failed} passed, {failed} failed", flush=True)
    print(f"sram_reads: {'PASS' if results and not failed else 'FAIL'}", flush=True)
    sys.exit(1 if failed or not results else 0)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print(f"FAIL sram_reads: could not run: {error!r}", flush=True)
        sys.exit(1)
