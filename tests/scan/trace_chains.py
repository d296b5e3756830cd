#!/usr/bin/env python3
"""Scan chain tracing in a flat netlist."""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "cells"))
from sim_netlist import SCAN_FLOP, Netlist, NetlistError, shift_cone, write_copy  # noqa: E402

LATCH = re.compile(r"^sg13g2_dl")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")


def chain_terminals(netlist, net):
    """Follow a net through non-inverting buffers to the scan pins and ports that it reaches."""
    terminals = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for port in netlist.output_port_of.get(current, []):
            if port.startswith("scan_out["):
                terminals.append(("port", port))
        for instance, pin in netlist.pins_on.get(current, []):
            cell = netlist.cells[instance]
            if SCAN_FLOP.match(cell) and pin == "SCD":
                terminals.append(("flop", instance))
            elif LATCH.match(cell) and pin == "D":
                terminals.append(("latch", instance))
            elif BUFFER.match(cell) and pin == "A":
                output = netlist.net_of(instance, "X")
                if output is not None:
                    pending.append(output)
    return terminals


def trace(netlist, chain_count):
    """Follow each chain from its scan input port, returning the chains and the faults found."""
    chains = []
    errors = []
    for chain in range(chain_count):
        port = "scan_in[%d]" % chain
        if port not in netlist.ports["input"]:
            errors.append("chain %d: no input port %s" % (chain, port))
            chains.append(None)
            continue
        net = netlist.find(port)
        flops = []
        latches = []
        visited = set()
        end = None
        while True:
            terminals = chain_terminals(netlist, net)
            if len(terminals) != 1:
                where = flops[-1] if flops else port
                if not terminals:
                    errors.append("chain %d: broken after %s (flop %d), no scan pin or scan_out follows"
                                  % (chain, where, len(flops)))
                else:
                    errors.append("chain %d: %s (flop %d) reaches %d scan pins: %s"
                                  % (chain, where, len(flops), len(terminals),
                                     ", ".join(name for _, name in terminals[:4])))
                break
            kind, name = terminals[0]
            if kind == "port":
                end = name
                break
            if name in visited:
                errors.append("chain %d: loops back to %s" % (chain, name))
                break
            visited.add(name)
            (flops if kind == "flop" else latches).append(name)
            net = netlist.net_of(name, "Q")
            if net is None:
                errors.append("chain %d: %s has no Q connection" % (chain, name))
                break
        expected_end = "scan_out[%d]" % chain
        if end is not None and end != expected_end:
            errors.append("chain %d: ends on %s, expected %s" % (chain, end, expected_end))
        chains.append({"flops": flops, "latches": latches, "end": end, "complete": end == expected_end})
    return chains, errors


def read_report(path, chain_count):
    """Read 'chain I has N flops' lines of the flow's scan report."""
    lengths = {}
    line_pattern = re.compile(r"^\s*(?:stitch:\s*)?chain\s+(\d+)\s+has\s+(\d+)\s+flops\s*$")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            match = line_pattern.match(line)
            if not match:
                raise NetlistError("%s line %d cannot be parsed: %s" % (path, number, line.strip()))
            lengths[int(match.group(1))] = int(match.group(2))
    missing = [chain for chain in range(chain_count) if chain not in lengths]
    if missing:
        raise NetlistError("%s has no line for chain %s" % (path, ", ".join(map(str, missing))))
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="salina_rb6")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--report", help="the flow's scan chain report, checked against the netlist")
    parser.add_argument("--max-spread", type=int, default=1,
                        help="most flops by which the complete chains' lengths may differ (1 for a flow's chains)")
    parser.add_argument("--lengths", help="file to write one expected chain length a line")
    parser.add_argument("--copy", help="file to write a simulation copy of the netlist to")
    parser.add_argument("--cone", action="store_true", help="copy only the cells that the shift path depends on")
    parser.add_argument("--clock-to-q", help="delay in ns on each sequential cell's outputs in the copy")
    arguments = parser.parse_args()

    print("trace: reading %s" % arguments.netlist, flush=True)
    try:
        netlist = Netlist(arguments.netlist, arguments.top)
    except (OSError, NetlistError) as error:
        print("trace: FAIL %s" % error)
        return 1
    scan_flops = sorted(name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell))
    print("trace: %d cells, %d scan flops" % (len(netlist.cells), len(scan_flops)), flush=True)
    if not scan_flops:
        print("trace: FAIL the netlist holds no scan flops")
        return 1

    # Follow each chain from its scan input
    chains, errors = trace(netlist, arguments.chains)
    lengths = []
    for chain, content in enumerate(chains):
        if content is None:
            lengths.append(0)
            continue
        lengths.append(len(content["flops"]) if content["complete"] else 0)
        print("trace: chain %d from scan_in[%d] to %s, %d flops, %d lockup latches"
              % (chain, chain, content["end"] or "nowhere", len(content["flops"]), len(content["latches"])))

    # Check that every scan flop sits on exactly one chain
    owners = {}
    for chain, content in enumerate(chains):
        for flop in (content or {}).get("flops", []):
            owners.setdefault(flop, []).append(chain)
    shared = [flop for flop, chain_list in owners.items() if len(chain_list) > 1]
    missing = [flop for flop in scan_flops if flop not in owners]
    if shared:
        errors.append("%d scan flops on more than one chain, first %s" % (len(shared), shared[0]))
    if missing:
        errors.append("%d scan flops on no chain, first %s" % (len(missing), ", ".join(missing[:3])))
    print("trace: %d of %d scan flops on a chain" % (len(owners), len(scan_flops)))

    # Check that the complete chains are balanced
    complete = [length for length in lengths if length > 0]
    if complete and max(complete) - min(complete) > arguments.max_spread:
        errors.append("chain lengths %d to %d differ by more than %d"
                      % (min(complete), max(complete), arguments.max_spread))

    # Compare with the flow's report
    if arguments.report:
        try:
            reported = read_report(arguments.report, arguments.chains)
        except (OSError, NetlistError) as error:
            print("trace: FAIL %s" % error)
            return 1
        print("trace: comparing the lengths with %s" % arguments.report)
        for chain in range(arguments.chains):
            if lengths[chain] == 0:
                print("trace: chain %d is simulated at the reported length, %d flops" % (chain, reported[chain]))
                lengths[chain] = reported[chain]
            elif reported[chain] != lengths[chain]:
                errors.append("chain %d: %d flops in the netlist, %d in %s"
                              % (chain, lengths[chain], reported[chain], arguments.report))

    # Write the lengths for the testbench
    if arguments.lengths:
        with open(arguments.lengths, "w") as handle:
            for length in lengths:
                handle.write("%d\n" % length)

    # Write the simulation copy
    if arguments.copy:
        kept = shift_cone(netlist) if arguments.cone else None
        try:
            delayed = write_copy(netlist, arguments.copy, kept, arguments.clock_to_q)
        except (OSError, NetlistError) as error:
            print("trace: FAIL %s" % error)
            return 1
        print("trace: copied %d of %d cells, %d outputs delayed by %s ns, to %s"
              % (len(netlist.cells) if kept is None else len(kept), len(netlist.cells), delayed,
                 arguments.clock_to_q or "0", arguments.copy))

    # Report
    for error in errors:
        print("trace: ERROR %s" % error)
    if errors:
        print("trace: FAIL %d errors" % len(errors))
        return 1
    print("trace: PASS %d chains, %d scan flops" % (arguments.chains, len(scan_flops)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
